#!/usr/bin/env python3
# ==============================================================================
# targets.py: floorplan and cell figures of both levels
# ==============================================================================

import argparse
import sys
from collections import Counter

NOT_CELLS = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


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


def read_def(path):
    design = {"rows": [], "components": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "ROW":
                    x, y = float(words[3]), float(words[4])
                    count, step = int(words[7]), float(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise CheckError(f"{path}: unparsed component '{' '.join(statement)[:60]}'")
            placed = [i for i, w in enumerate(statement) if w in ("PLACED", "FIXED", "COVER")]
            where = None
            if placed:
                at = placed[0]
                where = (float(statement[at + 2]), float(statement[at + 3]), statement[at + 5])
            design["components"][statement[1]] = (statement[2], where)
            statement = []
    if "dbu" not in design or not design["rows"] or not design["components"]:
        raise CheckError(f"{path}: no units, rows or components")
    return design


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def utilization(design, sizes, row_height):
    dbu = design["dbu"]
    rows = design["rows"]
    width = (max(r[2] for r in rows) - min(r[0] for r in rows)) / dbu
    height = (max(r[1] for r in rows) - min(r[1] for r in rows)) / dbu + row_height
    area = 0.0
    for name, (master, _) in design["components"].items():
        if master not in sizes:
            raise CheckError(f"{name}: master {master} is in no LEF")
        # fill and decap are not counted, taps and macros are
        if master.startswith(("FILLER", "DECAP")):
            continue
        area += sizes[master][0] * sizes[master][1]
    return 100.0 * area / (width * height), width, height


def cell_counts(design, macros):
    cells = Counter()
    unplaced = 0
    for master, where in design["components"].values():
        if master in macros or master.startswith(NOT_CELLS):
            continue
        if where is None:
            unplaced += 1
        cells["all"] += 1
        if master.endswith("_SL"):
            cells["slvt"] += 1
    if unplaced:
        raise CheckError(f"{unplaced} cells are not placed")
    return cells


def channels(design, sizes, block):
    """Gaps between vertically adjacent blocks, and the gap where the orientation turns (the band)."""
    dbu = design["dbu"]
    width, height = sizes[block]
    boxes = sorted((where[1] / dbu, where[0] / dbu, name, where[2])
                   for name, (master, where) in design["components"].items() if master == block and where)
    if len(boxes) < 2:
        raise CheckError(f"{len(boxes)} placed {block}")
    columns = {round(box[1], 3) for box in boxes}
    if len(columns) != 1:
        raise CheckError(f"{block} stand in {len(columns)} columns")
    gaps = []
    for lower, upper in zip(boxes, boxes[1:]):
        gap = upper[0] - (lower[0] + height)
        gaps.append((gap, lower[2], upper[2], lower[3] != upper[3]))
    return gaps


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", default="export_slice")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--slvt", type=float, required=True)
    parser.add_argument("--slice-cells", type=int, required=True)
    parser.add_argument("--top-cells", type=int, required=True)
    parser.add_argument("--total-cells", type=int, required=True)
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--row-height", type=float, default=0.27)
    args = parser.parse_args()

    failed = 0

    def verdict(good, text):
        nonlocal failed
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {text}")

    try:
        sizes = read_lef_sizes(args.lef)
        slice_design = read_def(args.slice_def)
        top_design = read_def(args.top_def)
        macros = {args.block, args.sram}

        # Slice utilization
        percent, width, height = utilization(slice_design, sizes, args.row_height)
        verdict(abs(percent - args.utilization) <= args.tolerance,
                f"slice utilization: {percent:.1f}% of a {width:.2f} x {height:.2f} um core "
                f"(limit {args.utilization:g} +- {args.tolerance:g} points)")

        # Channels
        for gap, lower, upper, turn in channels(top_design, sizes, args.block):
            if turn:
                print(f"NOTE band between {lower} and {upper}: {gap:.2f} um of top logic (not a channel)")
            else:
                verdict(gap <= args.channel,
                        f"channel between {lower} and {upper}: {gap:.2f} um (limit {args.channel:g} um)")

        # Cells and Vt
        instances = sum(1 for master, _ in top_design["components"].values() if master == args.block)
        slice_cells = cell_counts(slice_design, macros)
        top_cells = cell_counts(top_design, macros)
        total = Counter({key: instances * value for key, value in slice_cells.items()}) + top_cells
        for level, cells in (("slice", slice_cells), ("top", top_cells), ("whole unit", total)):
            share = 100.0 * cells["slvt"] / cells["all"] if cells["all"] else 100.0
            verdict(cells["all"] > 0 and share <= args.slvt,
                    f"SLVT share, {level}: {share:.1f}% of {cells['all']:,} cells (limit {args.slvt:g}%)")

        # The counts are the plan's estimates, so they are reported and not judged.
        for level, cells, estimate in (("slice", slice_cells, args.slice_cells),
                                       ("top", top_cells, args.top_cells),
                                       (f"whole unit, {instances} slices", total, args.total_cells)):
            print(f"NOTE placed cells, {level}: {cells['all']:,} against an estimate of {estimate:,} "
                  f"({100.0 * (cells['all'] - estimate) / estimate:+.0f}%, not judged)")

        # SRAM macros
        per_slice = sum(1 for master, where in slice_design["components"].values()
                        if master == args.sram and where)
        in_top = sum(1 for master, where in top_design["components"].values() if master == args.sram and where)
        srams = instances * per_slice + in_top
        verdict(srams == args.srams,
                f"SRAM macros: {srams} placed ({instances} x {per_slice} in slices, {in_top} in the top) "
                f"(limit exactly {args.srams})")
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL targets could not run: {error!r}")
        return 2

    print("targets:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
