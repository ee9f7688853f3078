#!/usr/bin/env python3
"""Write a broken copy of a gate netlist, for showing that a check fails on it."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)(\s*\(.*?\);)", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--open-scan-input", type=int, metavar="N",
                        help="leave the SI pin of the Nth scan flop open")
    parser.add_argument("--scan-cell", default=r"^SDF[HL]x")
    parser.add_argument("--rename-vt", nargs=2, metavar=("FROM", "TO"),
                        help="swap the Vt suffix of every cell that has FROM")
    parser.add_argument("--swap-cell", nargs=2, metavar=("FROM", "TO"),
                        help="give the first instance of cell FROM the cell TO")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    changes = []

    if args.open_scan_input is not None:
        count = 0

        def open_input(match):
            nonlocal count
            if not re.match(args.scan_cell, match.group(2)):
                return match.group(0)
            count += 1
            if count != args.open_scan_input:
                return match.group(0)
            pins, cuts = re.subn(r"\.SI\([^()]*\)", ".SI()", match.group(5))
            if cuts != 1:
                sys.exit(f"{match.group(4)} has no SI connection")
            changes.append(f"SI of {match.group(4)} ({match.group(2)}) left open")
            return match.group(1) + match.group(2) + match.group(3) + match.group(4) + pins

        text = INSTANCE.sub(open_input, text)

    if args.rename_vt:
        old, new = args.rename_vt
        text, renamed = re.subn(rf"^(\s*[A-Za-z0-9]+_ASAP7_75t){re.escape(old)}(\s)", rf"\1{new}\2", text, flags=re.M)
        changes.append(f"{renamed} cells renamed from {old} to {new}")

    if args.swap_cell:
        old, new = args.swap_cell
        text, swapped = re.subn(rf"^(\s*){re.escape(old)}(\s)", rf"\g<1>{new}\2", text, count=1, flags=re.M)
        changes.append(f"{swapped} instance of {old} given the cell {new}")

    if not changes or any(change.startswith("0 ") for change in changes):
        sys.exit("nothing changed")
    with open(args.out, "w") as out:
        out.write(text)
    for change in changes:
        print(f"{args.out}: {change}")


if __name__ == "__main__":
    main()
