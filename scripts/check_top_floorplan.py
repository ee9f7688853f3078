#!/usr/bin/env python3
"""Hold the routed top to its floorplan targets: channels between partitions, their row and orientation, and the layers of signals and supplies."""

import argparse
import re
import sys


def lef_size(lef, macro):
    inside = False
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"{lef}: no SIZE for macro {macro}")


def read_def(path, macro):
    units = None
    die = None
    partitions = {}
    signal_layers = set()
    supply_layers = set()
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(macro) + r"\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    layer = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "supplies"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    name, _, x, y, orient = match.groups()
                    partitions[name] = (int(x), int(y), orient)
            elif section == "nets":
                signal_layers.update(layer.findall(line))
            elif section == "supplies":
                supply_layers.update(layer.findall(line))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    return units, die, partitions, signal_layers, supply_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the partition's LEF view")
    parser.add_argument("--macro", default="output_port")
    parser.add_argument("--count", type=int, required=True, help="partition instances expected")
    parser.add_argument("--max-channel", type=float, required=True, help="um")
    parser.add_argument("--signal-top", default="M7")
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    args = parser.parse_args()

    width, height = lef_size(args.lef, args.macro)
    units, die, partitions, signal_layers, supply_layers = read_def(args.def_file, args.macro)
    failed = 0

    def check(name, passed, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += 0 if passed else 1

    check("partition instances", len(partitions) == args.count,
          f"{len(partitions)} of {args.macro}, {args.count} planned")
    if not partitions:
        print("TOP FLOORPLAN FAIL: no partition found")
        return 1

    # ONE ROW, NORTH FACING
    rows = {y for _, y, _ in partitions.values()}
    check("one row of partitions", len(rows) == 1, f"lower edges at {sorted(y / units for y in rows)} um")
    orients = {orient for _, _, orient in partitions.values()}
    check("partition orientation", orients <= {"N", "FN"}, f"orientations {sorted(orients)}, south edge down")

    # CHANNELS
    ordered = sorted(partitions.items(), key=lambda item: item[1][0])
    channels = []
    for (left_name, left), (right_name, right) in zip(ordered, ordered[1:]):
        gap = (right[0] - left[0]) / units - width
        channels.append((gap, left_name, right_name))
    widest = max(channels) if channels else (0.0, "", "")
    narrowest = min(channels) if channels else (0.0, "", "")
    check("channels between partitions", widest[0] <= args.max_channel and narrowest[0] >= 0.0,
          f"{len(channels)} channels of {narrowest[0]:.3f} to {widest[0]:.3f} um, "
          f"widest between {widest[1]} and {widest[2]}, limit {args.max_channel} um")
    inside = all(x >= 0 and y >= 0 and x / units + width <= die[0] / units and y / units + height <= die[1] / units
                 for x, y, _ in partitions.values())
    check("partitions inside the die", inside, f"die {die[0] / units:.3f} x {die[1] / units:.3f} um")

    # LAYERS
    def number(layer):
        return int(layer[1:])

    above = sorted(layer for layer in signal_layers if number(layer) > number(args.signal_top))
    check("signal wires within the routing layers", not above and bool(signal_layers),
          f"signal wires on {sorted(signal_layers, key=number)}, none may be above {args.signal_top}")
    missing = [layer for layer in args.supply_layers if layer not in supply_layers]
    check("supply straps on the power layers", not missing,
          f"supply wires on {sorted(supply_layers, key=number)}, {args.supply_layers} required")

    print(f"TOP FLOORPLAN {'PASS' if failed == 0 else 'FAIL'}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
