#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and blocks in place of their LEF views."""

import argparse
import os
import re
import sys

import klayout.db as db


def read_design(def_file, technology, lef_files, cell_gds):
    """Cells whose GDS is given in cell_gds are drawn from it as the DEF is
    read. Without any, every cell and block stays a FOREIGN reference to be
    filled by merge_layouts."""
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the flow's folder, so
    # every LEF is given here by its full path.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    if cell_gds:
        config.macro_resolution_mode = 0
        libraries = []
        for path in cell_gds:
            library = db.Layout()
            library.read(path)
            libraries.append(library)
        config.macro_layouts = libraries
    else:
        config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def merge_layouts(layout, gds_files):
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
    parser.add_argument("--cells", nargs="+", default=[], help="GDS of the standard cells, drawn as the DEF is read")
    parser.add_argument("--merge", nargs="+", default=[],
                        help="GDS merged in after the DEF is read, the blocks' first, then the cells'")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.cells) == bool(args.merge):
        sys.exit("give the cells' layouts either by --cells or by --merge")

    layout = read_design(args.def_file, args.tech, args.lef, args.cells)
    if layout.cell(args.top) is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    merge_layouts(layout, args.merge)
    top = layout.cell(args.top)
    kept, missing = check_cells(layout, top, args.allow_empty)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout: {', '.join(missing[:5])}")
    dropped = drop_unplaced(layout, top)
    copied = copy_pins(layout, top, args.pin_datatype, args.drawn_datatype)

    # No time stamps, so that the same layout always streams to the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"{args.out}: {len(list(top.each_child_cell()))} cells under {args.top}, "
          f"{dropped} unplaced library cells dropped, {copied} pin shapes copied, "
          f"left empty: {', '.join(kept) or 'none'}")


if __name__ == "__main__":
    main()
