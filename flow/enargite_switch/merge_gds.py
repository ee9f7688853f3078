#!/usr/bin/env python3
"""Stream the routed top to GDS with the layouts of its cells and partitions merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def read_design(def_file, technology, lef_files):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the flow's folder, so
    # every LEF is given here by its full path.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    # Every cell and block is left as a FOREIGN reference, to be filled
    # from the GDS files, never drawn from its LEF.
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def fill_cells(layout, gds_files):
    """Read each GDS into the layout. A cell that another file has already
    filled keeps its first layout, so the partitions' copies of the kit's
    cells add nothing."""
    for path in gds_files:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, options)


def check_cells(layout, top, allow_empty):
    """Placed cells without a layout: an error unless their name matches
    allow_empty, in which case they stay as empty cells."""
    kept, missing = [], []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not (cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0)):
            continue
        if allow_empty and re.fullmatch(allow_empty, cell.name):
            cell.ghost_cell = False
            kept.append(cell.name)
        else:
            missing.append(cell.name)
    return sorted(kept), sorted(missing)


def drop_unplaced(layout, top):
    """Library cells that nothing places come in as top cells of their own."""
    dropped = 0
    for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
        layout.delete_cell_rec(index)
        dropped += 1
    return dropped


def copy_pins(layout, top, pin_datatype, drawn_datatype):
    """Draw each port's pin shape on the metal's drawn datatype too, since the
    rule deck and the tracing of wires read only that one."""
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        target = layout.layer(info.layer, drawn_datatype)
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(target).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the partitions first, then of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_design(args.def_file, args.tech, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    fill_cells(layout, args.gds)
    top = layout.cell(args.top)
    kept, missing = check_cells(layout, top, args.allow_empty)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout: {', '.join(missing[:5])}")
    dropped = drop_unplaced(layout, top)
    copied = copy_pins(layout, top, args.pin_datatype, args.drawn_datatype)
    layout.write(args.out)
    print(f"{args.out}: {len(list(top.each_child_cell()))} cells under {args.top}, "
          f"{dropped} unplaced library cells dropped, {copied} pin shapes copied, "
          f"left empty: {', '.join(kept) or 'none'}")


if __name__ == "__main__":
    main()
