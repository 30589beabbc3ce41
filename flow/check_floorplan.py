#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed slice against its floorplan and scan targets
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UPRIGHT = {"N": "west", "FN": "east"}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    statement = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["END"] and not statement:
            yield words
            continue
        for word in words:
            if word == ";":
                yield statement
                statement = []
            else:
                statement.append(word)


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(" and words[index + 1] != "*":
            found.append((float(words[index + 1]), float(words[index + 2])))
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "special_layers": set(),
              "net_layers": set(), "nets": {}}
    section = None
    for words in statements(text):
        if not words:
            continue
        head = words[0]
        if head == "END":
            section = None
            continue
        if head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and section is None:
            section = head
            continue
        if section is None:
            if head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "DIEAREA":
                design["die"] = points(words)
            elif head == "ROW":
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
            continue
        if head != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            placed = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")]
            if not placed:
                design["components"][name] = (words[2], None, None)
                continue
            at = placed[0]
            design["components"][name] = (words[2], points(words[at:at + 5])[0], words[at + 5])
        elif section == "PINS":
            layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
            placed = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED")]
            location = points(words[placed[0]:placed[0] + 5])[0] if placed else None
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            net = words[words.index("NET") + 1] if "NET" in words else name
            design["pins"][name] = {"layers": layers, "location": location, "use": use, "net": net}
        elif section == "SPECIALNETS":
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(words):
                    design["special_layers"].add(words[i + 1])
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = connections
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(words):
                    design["net_layers"].add(words[i + 1])
    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def box(component, sizes, dbu):
    master, (x, y), orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(design, sizes, args, report):
    dbu = design["dbu"]
    rows = design["rows"]
    if not rows:
        report.fail("utilization", "no rows")
        return
    core_width = (max(r[2] for r in rows) - min(r[0] for r in rows)) / dbu
    core_height = (max(r[1] for r in rows) - min(r[1] for r in rows)) / dbu + args.row_height
    area = 0.0
    for name, (master, _, _) in design["components"].items():
        if master not in sizes:
            report.fail("utilization", f"{name}: master {master} is in no LEF")
            return
        area += sizes[master][0] * sizes[master][1]
    percent = 100.0 * area / (core_width * core_height)
    text = f"{percent:.1f}% of a {core_width:.2f} x {core_height:.2f} um core"
    if abs(percent - args.utilization) > args.tolerance:
        report.fail("utilization", f"{text}, target {args.utilization} +- {args.tolerance}")
    else:
        report.ok("utilization", text)


def check_macros(design, sizes, args, report):
    dbu = design["dbu"]
    macros = sorted((c[1][0], name, c) for name, c in design["components"].items()
                    if c[0] == args.macro and c[1] is not None)
    if len(macros) != args.macros:
        report.fail("macros", f"{len(macros)} placed {args.macro}, {args.macros} expected")
        return
    bad = [f"{name} {c[2]}" for _, name, c in macros if c[2] not in UPRIGHT]
    if bad:
        report.fail("orientation", "not upright: " + ", ".join(bad))
        return
    faces = [UPRIGHT[c[2]] for _, _, c in macros]
    apart = []
    for index in range(0, len(macros), 2):
        pair = faces[index:index + 2]
        if pair != ["east", "west"]:
            names = " and ".join(name for _, name, _ in macros[index:index + 2])
            apart.append(f"{names} have pin edges {pair}")
    if apart:
        report.fail("orientation", "; ".join(apart) + ", not facing their channel")
    else:
        report.ok("orientation", f"{len(macros) // 2} mirrored pairs facing their channels")

    halos = []
    for _, name, c in macros:
        x0, y0, x1, y1 = box(c, sizes, dbu)
        halos.append((name, (x0 - args.halo, y0 - args.halo, x1 + args.halo, y1 + args.halo)))
    inside = []
    for name, c in design["components"].items():
        if c[0] == args.macro or c[1] is None:
            continue
        cell = box(c, sizes, dbu)
        for macro, halo in halos:
            if overlap(cell, halo):
                inside.append(f"{name} by {macro}")
                break
    if inside:
        report.fail("keep-out", f"{len(inside)} cells within {args.halo} um of a macro: {inside[:3]}")
    else:
        report.ok("keep-out", f"no cell within {args.halo} um of a macro")


def check_pins(design, args, report):
    (x0, y0), (x1, y1) = design["die"][0], design["die"][-1]
    near = design["dbu"]
    sides = {"west": lambda x, y: abs(x - x0) < near, "east": lambda x, y: abs(x - x1) < near,
             "north": lambda x, y: abs(y - y1) < near, "south": lambda x, y: abs(y - y0) < near}
    rules = [("se_", "west"), ("pa_", "east"), ("seq_", "north")]
    wrong = []
    counted = defaultdict(int)
    for name, pin in design["pins"].items():
        for prefix, side in rules:
            if name.startswith(prefix):
                counted[prefix] += 1
                location = pin["location"]
                if location is None or not sides[side](*location):
                    wrong.append(f"{name} off the {side} edge")
    missing = [prefix for prefix, _ in rules if counted[prefix] == 0]
    if missing or wrong:
        report.fail("pin sides", "; ".join([f"no {p} pins" for p in missing] + wrong[:5]))
    else:
        report.ok("pin sides", ", ".join(f"{counted[p]} {p} {s}" for p, s in rules))


def check_layers(design, args, report):
    top = LAYERS.index(args.top_layer)
    used = set(design["net_layers"]) | set(design["special_layers"])
    for pin in design["pins"].values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if layer in LAYERS and LAYERS.index(layer) > top)
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    nets = {pin["net"] for pin in supply.values()}
    off = sorted({layer for pin in supply.values() for layer in pin["layers"]} - {args.supply_layer})
    if above:
        report.fail("layers", f"wires or pins on {above}, above {args.top_layer}")
    elif len(nets) < 2 or off:
        report.fail("layers", f"supply pins of {sorted(nets)} on layers {off or 'none'}, {args.supply_layer} expected")
    else:
        report.ok("layers", f"nothing above {args.top_layer}, supply pins of {sorted(nets)} on {args.supply_layer}")


def check_scan(design, args, report):
    components = design["components"]
    loads = defaultdict(list)
    drives = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            drives[(inst, pin)] = net

    def next_stops(net, seen):
        # Loads reached from a net through buffers and inverters
        stops = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                stops.append(("PIN", pin))
            elif pin == "SI":
                stops.append((inst, pin))
            elif re.match(r"(BUF|INV|HB)", components.get(inst, ("",))[0]) and pin == "A":
                out = drives.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    stops.extend(next_stops(out, seen))
        return stops

    flops = {name for name, c in components.items() if c[0].startswith(args.scan_cell)}
    chained = set()
    lengths = []
    for chain in range(args.chains):
        start = f"{args.scan_in}[{chain}]"
        end = f"{args.scan_out}[{chain}]"
        if start not in design["pins"] or end not in design["pins"]:
            report.fail("scan", f"no port {start} or {end}")
            return
        net = design["pins"][start]["net"]
        length = 0
        while True:
            stops = [s for s in next_stops(net, {net}) if s[0] != "PIN" or s[1] == end]
            if len(stops) != 1:
                report.fail("scan", f"chain {chain} after {length} flops reaches {stops[:3] or 'nothing'}")
                return
            inst, pin = stops[0]
            if inst == "PIN":
                break
            if inst in chained:
                report.fail("scan", f"chain {chain} meets {inst} twice")
                return
            chained.add(inst)
            length += 1
            net = drives.get((inst, "QN"))
        lengths.append(length)
    left = flops - chained
    if not flops or left:
        report.fail("scan", f"{len(left)} of {len(flops)} scan flops on no chain")
    else:
        report.ok("scan", f"{args.chains} chains of {lengths} flops hold all {len(flops)}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def ok(self, check, text):
        print(f"PASS {check}: {text}")

    def fail(self, check, text):
        self.failed += 1
        print(f"FAIL {check}: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--macros", type=int, default=6)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--scan-cell", default="SDFH")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    report = Report()
    try:
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        check_utilization(design, sizes, args, report)
        check_macros(design, sizes, args, report)
        check_pins(design, args, report)
        check_layers(design, args, report)
        check_scan(design, args, report)
    except Exception as error:
        print(f"FAIL check could not run: {error!r}")
        return 2
    print("floorplan check:", "FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
