#!/usr/bin/env python3
"""Write the design set-up of the scan shift testbench from a netlist and its chain lists."""

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
CHAIN = re.compile(r"^scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, _header, body in MODULE.findall(text):
            ports = collections.OrderedDict()
            for _kind, _range, high, low, names in DECLARATION.findall(body):
                width = abs(int(high) - int(low)) + 1 if high else 1
                for port in names.split(","):
                    ports[port.strip()] = (_kind, width)
            cells = collections.Counter(cell for cell, _ in INSTANCE.findall(body) if cell not in KEYWORDS)
            modules[name] = (ports, cells)
    return modules


def scan_flops(modules, name, scan_cell, seen=None):
    """Scan flops below a module, through every instance of a module that the netlists define."""
    _ports, cells = modules[name]
    total = 0
    for cell, count in cells.items():
        if cell in modules:
            total += count * scan_flops(modules, cell, scan_cell)
        elif re.match(scan_cell, cell):
            total += count
    return total


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = CHAIN.match(line)
            if not match or match.group(1) != match.group(2):
                sys.exit(f"{path}: unreadable chain line: {line.strip()}")
            chains[int(match.group(1))] = int(match.group(3))
    if not chains:
        sys.exit(f"{path}: no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the top's own flops")
    parser.add_argument("--partition-chains", help="chain list of a partition whose chains pass straight through")
    parser.add_argument("--partition-module", help="module of that partition")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--high", nargs="*", default=[], help="inputs held at 1")
    parser.add_argument("--scan-cell", default=r"^SDF[HL]x")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"module {args.top} is not in {' '.join(args.netlist)}")
    ports, cells = modules[args.top]
    if "scan_in" not in ports or "scan_out" not in ports:
        sys.exit(f"{args.top} has no scan_in or scan_out port")
    width = ports["scan_in"][1]

    # Chains of the top, then those of each partition instance on the bits
    # after the ones before it: partition chain c of instance p is bit p*C+c.
    chains = read_chains(args.chains)
    if args.partition_chains:
        if args.partition_module not in cells:
            sys.exit(f"{args.top} has no instance of {args.partition_module}")
        partition = read_chains(args.partition_chains)
        per_instance = len(partition)
        for instance in range(cells[args.partition_module]):
            for chain, length in partition.items():
                bit = instance * per_instance + chain
                if bit in chains:
                    sys.exit(f"scan bit {bit} is listed twice")
                chains[bit] = length
    if sorted(chains) != list(range(width)) or ports["scan_out"][1] != width:
        missing = sorted(set(range(width)) - set(chains))
        sys.exit(f"the chain lists do not cover scan bits 0 to {width - 1}: missing {missing}")

    # Every scan flop in a chain
    flops = scan_flops(modules, args.top, args.scan_cell)
    listed = sum(chains.values())
    if flops != listed:
        sys.exit(f"{args.top} has {flops} scan flops and its chains list {listed}")

    # Clocks take the shift clock, the listed inputs 1 and every other input
    # X, so that a chain that leans on a functional input shows it.
    connections = []
    for port, (kind, port_width) in ports.items():
        if port in args.clocks:
            value = "shift_clk"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif kind == "output":
            value = ""
        elif port in args.high:
            value = f"{port_width}'h{(1 << port_width) - 1:x}"
        else:
            value = "'x"
        connections.append(f"    .{port}({value})")
    for port in args.clocks + args.high:
        if port not in ports:
            sys.exit(f"{args.top} has no port {port}")

    bits = [str(bit) for bit in sorted(chains)]
    lengths = [str(chains[bit]) for bit in sorted(chains)]
    with open(args.out, "w") as out:
        out.write(f"// Made by scripts/scan_bench.py from {' '.join(args.netlist)}\n")
        out.write(f'`define SCAN_DESIGN "{args.top}"\n')
        out.write(f"`define SCAN_BITS {width}\n")
        out.write(f"`define SCAN_LENGTHS '{{{', '.join(lengths)}}}\n")
        out.write(f"`define SCAN_DUT \\\n  {args.top} dut ( \\\n")
        out.write(", \\\n".join(connections))
        out.write(" \\\n  );\n")
    print(f"{args.out}: {width} chains of {min(chains.values())} to {max(chains.values())} flops, "
          f"{listed} scan flops in all")


if __name__ == "__main__":
    main()
