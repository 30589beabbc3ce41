#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py: top GDS from the final DEF and cell layouts
# ==============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as kdb

# ------------------------------------------------------------------------------
# DEF with empty cells
# ------------------------------------------------------------------------------
# Every cell and macro comes in from the DEF as an empty cell, which the GDS
# files fill by name. The LEF paths are given whole, because relative ones count
# from the DEF's folder and a wrong one loses the vias with only a warning.
# The layer map and units are the platform's technology file's.
def read_def(path, lefs, tech_file):
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"merge_gds: no LEF {lef}")
    tech = kdb.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.create_other_layers = False
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = kdb.Layout()
    layout.dbu = tech.dbu
    layout.read(path, options)
    return layout


def empty_cells(layout, top):
    return {layout.cell(index).name for index in layout.cell(top).called_cells()
            if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0}


# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------
# Empty cells take the content of the first GDS that holds them. The slice's GDS
# brings its own standard cells, so cells that already have content are not
# read again from a later file.
def merge(layout, path):
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)


def main():
    parser = argparse.ArgumentParser(description="Merge cell layouts into the top's DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[],
                        help="cell name patterns that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, args.tech)
    top = layout.top_cell()
    for path in args.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no GDS {path}")
        before = len(empty_cells(layout, top.cell_index()))
        merge(layout, path)
        after = len(empty_cells(layout, top.cell_index()))
        print(f"merge_gds: {before - after} cells from {path}")

    # Library cells that the design does not use came in as top cells of their own.
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    left = sorted(name for name in empty_cells(layout, top.cell_index())
                  if not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty))
    if left:
        sys.exit(f"merge_gds: {len(left)} cells without layout, first {left[0]}")

    # no time stamps, so that the same layout gives the same file
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: {args.out}, top cell {top.name}, {len(top.called_cells())} cells below it")


if __name__ == "__main__":
    main()
