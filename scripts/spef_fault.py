#!/usr/bin/env python3
"""Write a broken copy of a SPEF file, as a bad input for flat timing."""

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--scale-pin", nargs=2, metavar=("INSTANCE/PIN", "FACTOR"),
                        help="scale every capacitance of the net on this pin")
    parser.add_argument("--drop-nets", type=int, metavar="COUNT",
                        help="leave out the first COUNT nets that have a driver and a load")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.scale_pin) == bool(args.drop_nets):
        sys.exit("give exactly one of --scale-pin and --drop-nets")

    with open(args.spef) as handle:
        text = handle.read()
    first = text.find("*D_NET")
    if first < 0:
        sys.exit(f"{args.spef}: no net")
    header = text[:first]
    blocks = re.split(r"(?m)^(?=\*D_NET )", text[first:])
    names = {unescape(name): key for key, name in re.findall(r"(?m)^(\*\d+)\s+(\S+)$", header)}

    kept = []
    changed = 0
    if args.scale_pin:
        instance, pin = args.scale_pin[0].rsplit("/", 1)
        factor = float(args.scale_pin[1])
        connection = f"*I {names.get(instance, instance)}:{pin} "
        for block in blocks:
            if connection in block:
                lines = block.splitlines(keepends=True)
                words = lines[0].split()
                lines[0] = f"{words[0]} {words[1]} {float(words[2]) * factor:g}\n"
                section = None
                for index, line in enumerate(lines[1:], 1):
                    if line.startswith("*"):
                        section = line.split()[0]
                    elif section == "*CAP" and line.strip():
                        fields = line.split()
                        fields[-1] = f"{float(fields[-1]) * factor:g}"
                        lines[index] = " ".join(fields) + "\n"
                block = "".join(lines)
                changed += 1
            kept.append(block)
    else:
        for block in blocks:
            connections = re.findall(r"(?m)^\*I \S+ ([IOB])\b", block)
            if changed < args.drop_nets and "O" in connections and "I" in connections:
                changed += 1
                continue
            kept.append(block)
    if changed == 0 or (args.drop_nets and changed < args.drop_nets):
        sys.exit(f"{args.spef}: found {changed} nets to change")

    with open(args.out, "w") as handle:
        handle.write(header + "".join(kept))
    print(f"{args.out}: {changed} nets {'scaled' if args.scale_pin else 'left out'}")


if __name__ == "__main__":
    main()
