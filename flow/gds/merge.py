#!/usr/bin/env python3
# ==============================================================================
# merge.py: DEF and cell layouts merged into one GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", default="")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader options
    # The LEF paths are given in full, because the technology file counts
    # its own from the DEF's folder.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # Cell layouts
    # The DEF reader draws each cell from its LEF. Those drawings are cleared
    # and the cells' own layouts read over them, so every cell stays an
    # instance of its library layout.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not (black_box and black_box.fullmatch(cell.name)):
            print(f"merge: cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge: cell {cell.name} is not placed")
            errors += 1

    # Port shapes
    # The DEF's port shapes land on the pin datatype alone, so each is copied
    # to its metal too, for the wire that reaches it and for the top's
    # connection.
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != 251:
            continue
        metal = merged.layer(info.layer, 0)
        shapes = merged_top.shapes(index)
        merged_top.shapes(metal).insert(shapes)
        copied += shapes.size()
    print(f"merge: {copied} port shapes copied to metal")

    if errors:
        sys.exit(f"merge: {errors} errors")
    # no time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge: wrote {args.out}")


if __name__ == "__main__":
    main()
