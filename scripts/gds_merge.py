#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' own layouts in place of their LEF views."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = (67, 68, 69, 70, 71, 72)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # LEF paths are given whole, since the technology file would look for them beside the DEF
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # the cells' own layouts replace the views that the DEF reader made from their LEF
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    missing = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).name not in drawn and layout.cell(index).is_empty()
    )
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cells have no layout, first {missing[:5]}")

    # pin shapes are also drawn metal, or wires that end on a pin stop short of it
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS and info.datatype == PIN_DATATYPE:
            target = layout.layer(info.layer, DRAWING_DATATYPE)
            top.shapes(target).insert(top.shapes(index))
            copied += top.shapes(index).size()
    if copied == 0:
        sys.exit("gds_merge: the top cell has no pin shapes")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(args.out)
    print(f"gds_merge: {args.out}, {len(list(top.each_inst()))} instances, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
