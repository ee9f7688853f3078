#!/usr/bin/env python3
"""Report the share of a netlist's cells per threshold voltage and hold SLVT to its limit."""

import argparse
import collections
import re
import sys

from count_cells import INSTANCE

LIBRARY = re.compile(r"^\s*library\s*\(\s*\"?([A-Za-z0-9_.]+)\"?\s*\)", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)
VT = re.compile(r"_(SLVT|LVT|RVT)_")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def cell_vts(paths):
    """Vt of every cell, taken from the name of the library that holds it."""
    vts = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        library = LIBRARY.search(text)
        if not library:
            sys.exit(f"{path}: no library name")
        match = VT.search(library.group(1) + "_")
        vt = match.group(1) if match else "other"
        for cell in CELL.findall(text):
            vts.setdefault(cell, vt)
    return vts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", help="module counted; the first in the netlist by default")
    parser.add_argument("--slvt-limit", type=float, required=True, help="percent of cells")
    args = parser.parse_args()

    vts = cell_vts(args.liberty)
    with open(args.netlist) as handle:
        text = handle.read()
    modules = dict(re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S))
    if not modules:
        sys.exit(f"{args.netlist}: no module")
    top = args.top or next(iter(modules))
    if top not in modules:
        sys.exit(f"{args.netlist}: no module {top}")

    # Cells of this level only. Instances of modules and macros, and the
    # fill and tap cells, which no timing library holds, are listed apart.
    counted = collections.Counter()
    apart = collections.Counter()
    for cell, _name in INSTANCE.findall(modules[top]):
        if cell in KEYWORDS:
            continue
        if cell in vts:
            counted[vts[cell]] += 1
        else:
            apart[cell] += 1
    total = sum(counted.values())
    if total == 0:
        sys.exit(f"{args.netlist}: no cell of the libraries in {top}")

    print(f"netlist {args.netlist}")
    print(f"module {top}")
    print(f"{'vt':<6} {'cells':>8} {'share':>7}")
    for vt in ("LVT", "RVT", "SLVT", "other"):
        print(f"{vt:<6} {counted[vt]:>8} {100.0 * counted[vt] / total:>6.1f}%")
    print(f"{'all':<6} {total:>8}")
    print(f"not counted: {sum(apart.values())} instances of {len(apart)} cells or modules without timing "
          f"({', '.join(f'{cell} {count}' for cell, count in apart.most_common(6))})")

    slvt = 100.0 * counted["SLVT"] / total
    if counted["other"]:
        print(f"VT FAIL {top}: {counted['other']} cells of a library without a Vt in its name")
        sys.exit(1)
    if slvt > args.slvt_limit:
        print(f"VT FAIL {top}: SLVT {slvt:.1f}% of cells, above {args.slvt_limit:g}%")
        sys.exit(1)
    print(f"VT PASS {top}: SLVT {slvt:.1f}% of cells, at most {args.slvt_limit:g}%")


if __name__ == "__main__":
    main()
