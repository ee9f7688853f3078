#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' own layouts in place of their LEF views."""

import argparse
import os
import sys

import klayout.db as db


def read_design(def_file, technology, lef_files, cell_gds):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the flow's folder, so
    # every LEF is given here by its full path.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    libraries = []
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def empty_cells(layout, top):
    """Cells placed in the design that have no layout of their own."""
    missing = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            missing.add(cell.name)
    return sorted(missing)


def copy_pins(layout, top, pin_datatype, drawn_datatype):
    """Draw each port's pin shape on the metal's drawn datatype too, since the
    rule deck and the tracing of wires read only that one."""
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        target = layout.layer(info.layer, drawn_datatype)
        shapes = top.shapes(index)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(target).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_design(args.def_file, args.tech, args.lef, args.cells)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    missing = empty_cells(layout, top)
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, {missing[0]} among them")
    copied = copy_pins(layout, top, args.pin_datatype, args.drawn_datatype)
    for index in layout.each_top_cell():
        if index != top.cell_index():
            sys.exit(f"unplaced top cell {layout.cell(index).name}")
    # No time stamps, so that the same layout always streams to the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"{args.out}: {len(list(top.each_child_cell()))} cells under {args.top}, {copied} pin shapes copied")


if __name__ == "__main__":
    main()
