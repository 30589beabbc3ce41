#!/usr/bin/env python3
# ==============================================================================
# ir_sum.py: static IR drop summed over the levels
# ==============================================================================

import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def level_drops(path):
    """Drop in percent per supply net, from a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        raise CheckError(f"no report: {path} does not exist")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")

    check = report.get("checks", {}).get("ir")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if check is None or worst is None:
        raise CheckError(f"no report: {path} has no ir check or no figure ir_drop_pct "
                         f"(verdict {report.get('verdict', 'none')})")

    # Items name the net last, and their text leads with the drop in percent.
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "").split("/")[-1]
        match = re.match(r"\s*(-?[0-9.]+)\s*%", item.get("text", ""))
        if not re.fullmatch(r"V(DD|SS)\w*", name):
            continue
        if not match:
            raise CheckError(f"{path}: unparsed ir item '{item.get('name')}: {item.get('text')}'")
        drops[name] = float(match.group(1))
    if not drops:
        drops = {"all rails": float(worst)}
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "LIMIT"))
    parser.add_argument("--total", type=float, required=True)
    args = parser.parse_args()

    failed = 0
    try:
        levels = [(name, level_drops(path), float(limit)) for name, path, limit in args.level]
    except (CheckError, ValueError) as error:
        print(f"FAIL ir drop: {error}")
        return 2

    # A level with one figure for all rails stands at that figure on every rail.
    rails = sorted({rail for _, drops, _ in levels for rail in drops} - {"all rails"}) or ["all rails"]
    for rail in rails:
        total = 0.0
        for name, drops, limit in levels:
            drop = drops.get(rail, drops.get("all rails", max(drops.values())))
            total += drop
            good = drop <= limit
            failed += not good
            print(f"{'PASS' if good else 'FAIL'} ir drop {name} {rail}: {drop:.2f}% (limit {limit:g}%)")
        good = total <= args.total
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} ir drop summed {rail}: {total:.2f}% (limit {args.total:g}%)")

    print("ir drop:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
