#!/usr/bin/env python3
"""Count the cells of a gate netlist by kind and threshold voltage."""

import argparse
import collections
import re
import sys

VT_SUFFIXES = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
CELL_AREA = re.compile(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)", re.S)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, area in CELL_AREA.findall(text):
            areas.setdefault(name, float(area))
    return areas


def vt_of(cell):
    for suffix, vt in VT_SUFFIXES.items():
        if cell.endswith(suffix):
            return vt
    return "other"


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffer or inverter"
    if cell.startswith(("TIE",)):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    with open(args.netlist) as handle:
        text = handle.read()
    cells = collections.Counter()
    for cell, _name in INSTANCE.findall(text):
        if cell in areas:
            cells[cell] += 1
    if not cells:
        sys.exit(f"no library cell found in {args.netlist}")

    total = sum(cells.values())
    area = sum(areas[cell] * count for cell, count in cells.items())
    by_vt = collections.Counter()
    by_kind = collections.Counter()
    for cell, count in cells.items():
        by_vt[vt_of(cell)] += count
        by_kind[kind_of(cell)] += count

    print(f"netlist {args.netlist}")
    print(f"cells {total}")
    print(f"area_um2 {area:.1f}")
    for kind, count in sorted(by_kind.items()):
        print(f"kind {kind.replace(' ', '_')} {count}")
    for vt in ("LVT", "RVT", "SLVT", "other"):
        if by_vt[vt]:
            print(f"vt {vt} {by_vt[vt]} {100.0 * by_vt[vt] / total:.1f}%")
    for cell, count in cells.most_common(12):
        print(f"cell {cell} {count}")


if __name__ == "__main__":
    main()
