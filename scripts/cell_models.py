#!/usr/bin/env python3
"""Write one simulation model file for every threshold voltage of the cells."""

import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^(primitive|module)\s+([A-Za-z0-9_]+)\b.*?^end\1\b[^\n]*\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's regular-Vt models")
    parser.add_argument("--suffix", default="_R", help="Vt suffix of the module names in the kit's files")
    parser.add_argument("--vt", nargs="+", default=["_R", "_L", "_SL"])
    parser.add_argument("--skip", nargs="*", default=[], help="files left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every kit file carries its own copy of the shared tables, so each is
    # kept once. The cells repeat under each Vt suffix, which only sets the
    # speed of a cell and never its function.
    primitives = {}
    modules = {}
    sources = sorted(pathlib.Path(args.models).glob("*.v"))
    for source in sources:
        if source.name in args.skip:
            continue
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, match.group(0))
    if not modules:
        sys.exit(f"no cell model found in {args.models}")

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text)
        count = 0
        for name, text in modules.items():
            if not name.endswith(args.suffix):
                out.write(text)
                count += 1
                continue
            stem = name[: -len(args.suffix)]
            for vt in args.vt:
                out.write(re.sub(rf"\b{re.escape(name)}\b", stem + vt, text, count=1))
                count += 1
    print(f"{args.out}: {len(primitives)} tables, {count} cells")


if __name__ == "__main__":
    main()
