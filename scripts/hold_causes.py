#!/usr/bin/env python3
"""Count the top's hold buffers, and their power, by what their chains feed."""

import argparse
import collections
import csv
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]+)\s*\)")
PORT = re.compile(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?([^;]+);", re.M)
CAUSES = ["input ports", "register files", "scan inputs", "partition pins", "output ports", "other logic"]


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    inputs = set()
    for group in PORT.findall(text):
        inputs.update(unescape(name) for name in group.split(","))
    instances = {}
    loads = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            if nets.startswith("{"):
                for net in nets.strip("{}").split(","):
                    loads[unescape(net)].append((unescape(name), pin))
                continue
            pins[pin] = unescape(nets)
            loads[pins[pin]].append((unescape(name), pin))
        instances[unescape(name)] = (cell, pins)
    return instances, loads, inputs


def chain_cause(start, instances, loads, inputs, port_buffers):
    """The cause of the chain through a first hold buffer, and its buffers."""
    members = []
    frontier = [start]
    sinks = []
    while frontier:
        name = frontier.pop()
        members.append(name)
        net = instances[name][1].get("Y")
        for load, pin in loads.get(net, []):
            if load == name:
                continue
            if HOLD_NAME.match(load) and pin == "A":
                frontier.append(load)
            else:
                sinks.append((load, pin))
    source = instances[start][1].get("A")
    # Input ports reach their hold buffers through a port buffer.
    for name, (cell, pins) in port_buffers.items():
        if pins.get("Y") == source:
            source = pins.get("A")
            break
    if source in inputs or re.sub(r"\[\d+\]$", "", source or "") in inputs:
        return "input ports", members
    for load, pin in sinks:
        cell = instances[load][0]
        if cell.startswith("fakeregfile"):
            return "register files", members
    for load, pin in sinks:
        if pin == "SI":
            return "scan inputs", members
    for load, pin in sinks:
        if instances[load][0] == "output_port":
            return "partition pins", members
    if not sinks:
        return "output ports", members
    return "other logic", members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--power", help="instance table of the power run (instances.tsv)")
    options = parser.parse_args()

    instances, loads, inputs = read_netlist(options.netlist)
    holds = {name for name in instances if HOLD_NAME.match(name)}
    if not holds:
        print(f"HOLD FAIL no hold buffer in {options.netlist}")
        return 1
    # A chain starts at a hold buffer whose input no hold buffer drives.
    driven = set()
    for name in holds:
        for load, pin in loads.get(instances[name][1].get("Y"), []):
            if load in holds and pin == "A":
                driven.add(load)
    port_buffers = {name: entry for name, entry in instances.items() if re.match(r"^input\d+$", name)}
    by_cause = collections.defaultdict(list)
    for start in sorted(holds - driven):
        cause, members = chain_cause(start, instances, loads, inputs, port_buffers)
        by_cause[cause].extend(members)
    counted = sum(len(members) for members in by_cause.values())
    if counted != len(holds):
        print(f"HOLD FAIL {len(holds) - counted} hold buffers sit on no chain from a first buffer")
        return 1

    watts = {}
    if options.power:
        with open(options.power) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                watts[row["instance"]] = float(row["total_w"])
        missing = [name for name in holds if name not in watts]
        if missing:
            print(f"HOLD FAIL {len(missing)} hold buffers have no row in {options.power}, {missing[0]} first")
            return 1
    print(f"{'cause':16s} {'buffers':>8s} {'mW':>8s}")
    for cause in CAUSES:
        members = by_cause.get(cause, [])
        power = sum(watts.get(name, 0.0) for name in members) * 1e3
        print(f"{cause:16s} {len(members):8d} {power:8.3f}" if options.power else f"{cause:16s} {len(members):8d}")
    total = sum(watts.get(name, 0.0) for name in holds) * 1e3
    print(f"{'total':16s} {len(holds):8d} {total:8.3f}" if options.power else f"{'total':16s} {len(holds):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
