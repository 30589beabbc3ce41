#!/usr/bin/env python3
"""Compare the supply nets' special wiring of two DEF files.

The slice's power grid shares M1 to M6 with signal wires, so the sign-off
command's frozen layers cannot hold it for an ECO. This check reads the
SPECIALNETS section of the start and the final DEF and compares, net by net,
every wire, shape and via of the supply nets (USE POWER or GROUND) as a
multiset. It prints one line a net and fails on any difference, on a supply
net present in only one file, on a file without supply nets, and on a
statement it cannot read.

    supply_wiring.py --start A0.def --final B0.def
"""

import argparse
import collections
import re
import sys


class DefError(Exception):
    pass


def special_nets(path):
    """Return {net: (use, [statement text])} from the SPECIALNETS section."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise DefError(f"{path}: no SPECIALNETS section")
    nets = {}
    # Each net is "- NAME ... ;"; a semicolon ends it only at the end of a line.
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"\+ USE (\w+)", body)
        nets[name] = (use.group(1) if use else "", body)
    return int(units.group(1)), nets


def wire_elements(name, body):
    """Split a net's routing into normalised elements with '*' coordinates resolved."""
    routing = re.split(r"\+ (?=ROUTED|FIXED|COVER|SHIELD)", body)
    elements = collections.Counter()
    for part in routing[1:]:
        # Drop the properties that follow the wiring of this part.
        part = re.split(r"\+ (?!SHAPE|MASK|STYLE)(?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP)\b", part)[0]
        kind, _, rest = part.partition(" ")
        for piece in re.split(r"\bNEW\b", rest):
            tokens = piece.split()
            if not tokens:
                continue
            resolved = [kind]
            previous = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        raise DefError(f"{name}: unreadable point {' '.join(tokens[index:close + 1])}")
                    point = []
                    for axis, value in enumerate(values[:2]):
                        if value == "*":
                            if previous is None:
                                raise DefError(f"{name}: '*' without a previous point")
                            point.append(previous[axis])
                        else:
                            point.append(int(value))
                    previous = point
                    resolved.append(f"({point[0]} {point[1]}{' ' + values[2] if len(values) == 3 else ''})")
                    index = close + 1
                else:
                    resolved.append(token)
                    index += 1
            elements[" ".join(resolved)] += 1
    return elements


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--show", type=int, default=5, help="differences printed a net and side")
    args = parser.parse_args()

    try:
        start_units, start = special_nets(args.start)
        final_units, final = special_nets(args.final)
    except (OSError, DefError) as error:
        print(f"FAIL supply wiring: {error}")
        return 1
    if start_units != final_units:
        print(f"FAIL supply wiring: units {start_units} and {final_units} differ")
        return 1

    supplies = sorted(name for name, (use, _) in {**start, **final}.items() if use in ("POWER", "GROUND"))
    if not supplies:
        print("FAIL supply wiring: no supply net in either file")
        return 1

    status = 0
    for name in supplies:
        if name not in start or name not in final:
            print(f"FAIL supply wiring {name}: only in {args.start if name in start else args.final}")
            status = 1
            continue
        try:
            before = wire_elements(name, start[name][1])
            after = wire_elements(name, final[name][1])
        except (DefError, ValueError) as error:
            print(f"FAIL supply wiring {name}: {error}")
            status = 1
            continue
        if not before:
            print(f"FAIL supply wiring {name}: no special wiring in {args.start}")
            status = 1
            continue
        removed = before - after
        added = after - before
        if removed or added:
            print(f"FAIL supply wiring {name}: {sum(removed.values())} of {sum(before.values())} elements "
                  f"only in the start, {sum(added.values())} only in the final")
            for label, items in (("start only", removed), ("final only", added)):
                for element in sorted(items)[:args.show]:
                    print(f"  {label}: {element}")
            status = 1
        else:
            print(f"PASS supply wiring {name}: {sum(before.values())} elements the same")
    print(f"supply wiring: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
