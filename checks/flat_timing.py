#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py: setup, hold and clock offset across the hierarchy
# ==============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

CORNER_NAMES = {"SS": ("ss", "slow"), "FF": ("ff", "fast")}


class CheckError(Exception):
    pass


def spef(level_dir, corner):
    """The parasitics of one corner in a sign-off run's folder."""
    found = [path for path in glob.glob(os.path.join(level_dir, "parasitics", "*.spef"))
             if any(re.search(rf"(^|[^a-z]){word}([^a-z]|$)", os.path.basename(path).lower())
                    for word in CORNER_NAMES[corner])]
    if len(found) != 1:
        raise CheckError(f"no report: {len(found)} {corner} parasitics in {level_dir}/parasitics")
    return found[0]


def inputs(args, corner):
    """Netlists and parasitics of both levels: the sign-off runs', or placed netlists for a trial."""
    if args.trial:
        return args.slice_netlist, args.top_netlist, "", ""
    files = []
    for level_dir in (args.slice_dir, args.top_dir):
        netlist = os.path.join(level_dir, "layout", "final.v")
        if not os.path.exists(netlist):
            raise CheckError(f"no report: {netlist} does not exist")
        files.append(netlist)
    return files[0], files[1], spef(args.top_dir, corner), spef(args.slice_dir, corner)


def session(args, corner, mode, command):
    slice_netlist, top_netlist, top_spef, slice_spef = inputs(args, corner)
    env = dict(os.environ, CORNER=corner, MODE=mode, LIBS=getattr(args, f"libs_{corner.lower()}"),
               SDC_FILE=args.sdc[mode], SLICE_NETLIST=slice_netlist, TOP_NETLIST=top_netlist,
               TOP_SPEF=top_spef, SLICE_SPEF=slice_spef)
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner}: timed out after {args.timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"{mode} {corner}: exited {result.returncode}, see {log}")

    figures = {"clock": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] != ["figure"]:
            continue
        if words[1] == "slack" and len(words) == 4:
            figures["slack"] = (float(words[2]), words[3])
        elif words[1] == "clock" and len(words) == 5:
            figures["clock"][words[2]] = (float(words[3]), int(words[4]))
        elif words[1] == "loop" and len(words) == 4:
            figures["loop"] = (float(words[2]), int(words[3]))
        elif words[1] == "slices" and len(words) == 3:
            figures["slices"] = int(words[2])
        elif words[1:] == ["done"]:
            figures["done"] = True
        else:
            raise CheckError(f"{mode} {corner}: unparsed line '{line}'")
    if not figures.get("done") or "slack" not in figures or not figures.get("slices"):
        raise CheckError(f"{mode} {corner}: no slack or slices in {log}")
    if mode == "func" and corner == "SS" and "loop" not in figures:
        raise CheckError(f"{mode} {corner}: no grant-loop slack in {log}")
    if mode == "func" and ("band" not in figures["clock"] or len(figures["clock"]) != figures["slices"] + 1):
        raise CheckError(f"{mode} {corner}: clock arrival of {sorted(figures['clock'])} only, see {log}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-dir")
    parser.add_argument("--top-dir")
    parser.add_argument("--trial", action="store_true", help="placed netlists, ideal wires and clocks")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--offset", type=float, required=True, help="ps")
    parser.add_argument("--loop", type=float, required=True, help="grant-loop setup slack at SS, ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    args.sdc = {"func": args.func_sdc, "shift": args.shift_sdc}
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    note = " (trial: placed netlists, ideal wires and clocks)" if args.trial else ""

    failed = 0

    def verdict(good, text):
        nonlocal failed
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {text}{note}")

    try:
        os.makedirs(args.work, exist_ok=True)
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            for mode in ("func", "shift"):
                figures = session(args, corner, mode, command)
                slack, endpoint = figures["slack"]
                verdict(slack >= 0.0, f"flat {check} {mode} {corner}: worst slack {slack:.1f} ps "
                        f"at {endpoint} (limit 0)")
                if mode != "func":
                    continue

                # Grant loop, kept for the B0 room check
                if corner == "SS":
                    loop, registers = figures["loop"]
                    verdict(loop >= args.loop, f"grant loop SS: worst slack {loop:.1f} ps over {registers} "
                            f"registers (limit {args.loop:g} ps)")

                # Slice registers against the band's
                band, _ = figures["clock"]["band"]
                for name, (mean, count) in sorted(figures["clock"].items()):
                    if name == "band":
                        continue
                    offset = mean - band
                    verdict(abs(offset) <= args.offset,
                            f"clock offset {corner} {name}: mean {mean:.1f} ps over {count} registers, "
                            f"band {band:.1f} ps, offset {offset:+.1f} ps (limit {args.offset:g} ps)")
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL flat timing: {error}")
        return 2

    print("flat timing:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
