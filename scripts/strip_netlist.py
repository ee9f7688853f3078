#!/usr/bin/env python3
"""Copy a flat netlist with some output ports made into plain wires, and
without the physical cells (taps, fillers) that connect nothing."""

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"strip_netlist: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_netlist: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The removed outputs stay as wires, so the cells that drove them keep their nets
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            sys.exit(f"strip_netlist: no single output declaration of {port}")

    unconnected = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;[ \t]*\n", re.M)
    text, dropped = unconnected.subn("", text)
    return text, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text, dropped = strip(handle.read(), args.top, args.remove_ports)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: ports {' '.join(args.remove_ports) or 'none'} made wires, "
          f"{dropped} unconnected instances left out")


if __name__ == "__main__":
    main()
