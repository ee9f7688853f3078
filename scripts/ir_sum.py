#!/usr/bin/env python3
"""Add the top's and the partitions' static drop for every instance and judge the sum."""

import argparse
import csv
import pathlib
import sys


class Missing(Exception):
    pass


def read_keyed(path):
    """Lines of 'key value ...' from a drop report."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    return lines


def report_value(lines, *key):
    for words in lines:
        if tuple(words[: len(key)]) == key:
            return words[len(key):]
    raise Missing(f"no line '{' '.join(key)}' in the drop report")


def dump_share(path):
    """Share of the pins whose activity comes from the workload dump."""
    counts = {}
    for words in read_keyed(path):
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    total = sum(counts.values())
    if total == 0 or "vcd" not in counts:
        raise Missing(f"{path} counts no pin annotated from the dump")
    return counts["vcd"] / total


def read_voltages(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    rows = []
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) < 6:
            raise Missing(f"{path} has no header")
        for row in reader:
            try:
                rows.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise Missing(f"{path}: unreadable row {row}")
    if not rows:
        raise Missing(f"{path} holds no instance")
    return rows


def read_kinds(path):
    """Instance to kind (cells, register_files, partitions) from the top's power table."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    with path.open() as handle:
        return {row["instance"]: row["kind"] for row in csv.DictReader(handle, delimiter="\t")}


def read_macros(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    with path.open() as handle:
        return {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}


def drop_of(volts, net, supply):
    return supply - volts if net == "VDD" else volts


def to_top(macro, x, y):
    """A point of a partition's own layout in the top's coordinates."""
    width = float(macro["width_um"])
    height = float(macro["height_um"])
    orient = macro["orient"]
    if orient == "R0":
        local = (x, y)
    elif orient == "MX":
        local = (x, height - y)
    elif orient == "MY":
        local = (width - x, y)
    elif orient == "R180":
        local = (width - x, height - y)
    else:
        raise Missing(f"partition {macro['instance']} has orientation {orient}, which the sum does not map")
    return float(macro["x_um"]) + local[0], float(macro["y_um"]) + local[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=pathlib.Path, help="folder of the top's analysis")
    parser.add_argument("--partitions", required=True, type=pathlib.Path, help="folder with one folder a partition instance")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--top-share-pct", type=float, required=True, help="top's share at the workload's own power")
    parser.add_argument("--partition-share-pct", type=float, required=True)
    parser.add_argument("--min-dump-share", type=float, default=0.95,
                        help="least share of pins whose activity the dump gives, at each level")
    parser.add_argument("--run", required=True, help="name of the run, printed with the figures")
    parser.add_argument("--points", type=pathlib.Path, help="writes every summed point for the maps")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    try:
        status = summarize(args, lines)
    except Missing as error:
        lines.append(f"IR FAIL input: {error}")
        status = 1
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    sys.stdout.write(text)
    return status


def summarize(args, lines):
    top_report = read_keyed(args.top / "drop.rpt")
    scale = float(report_value(top_report, "scale")[0])
    supply = float(report_value(top_report, "net", "VDD", "volts")[0])
    if supply <= 0.0:
        raise Missing("the supply voltage in the top's report is not positive")
    top_power = {kind: float(report_value(top_report, "power", kind)[0])
                 for kind in ("cells", "register_files", "partitions")}
    macros = read_macros(args.top / "macros.tsv")
    kinds = read_kinds(args.top / "power.tsv")
    partitions = sorted(name for name, kind in kinds.items() if kind == "partitions")
    if not partitions:
        raise Missing("the top holds no partition instance")
    for instance in partitions:
        if instance not in macros:
            raise Missing(f"no place for partition instance {instance}")

    shares = {"top": dump_share(args.top / "annotation.rpt")}
    for instance in partitions:
        shares[instance] = dump_share(args.partitions / instance / "annotation.rpt")
    low = {name: share for name, share in shares.items() if share < args.min_dump_share}
    if low:
        raise Missing("the dump gives the activity of too few pins: " +
                      ", ".join(f"{name} {100 * share:.1f}%" for name, share in sorted(low.items())))

    top_share = args.top_share_pct * scale
    partition_share = args.partition_share_pct * scale
    lines.append(f"run {args.run}: static drop at {scale:.2f} times the workload's power, supply {supply:.3f} V, TT")
    lines.append(f"power at 1.0x: top cells {top_power['cells'] * 1e3:.1f} mW, register files "
                 f"{top_power['register_files'] * 1e3:.1f} mW, partitions {top_power['partitions'] * 1e3:.1f} mW, "
                 f"total {sum(top_power.values()) * 1e3:.1f} mW")
    lines.append(f"limit {args.limit_pct:.2f}% per rail; shares at {scale:.2f}x: top {top_share:.3f}%, "
                 f"partition {partition_share:.3f}%")
    lines.append(f"activity from the workload dump: {100 * min(shares.values()):.1f}% of the pins or more at every level")

    points = []
    failed = False
    for net in ("VDD", "VSS"):
        top_rows = read_voltages(args.top / f"{net}.voltage.csv")
        top_drop = {}
        worst_top = (-1.0, None)
        worst_sum = (-1.0, None)
        worst_sram = (-1.0, None)
        for name, x, y, volts in top_rows:
            drop = drop_of(volts, net, supply)
            top_drop[name] = max(drop, top_drop.get(name, -1.0))
            if drop > worst_top[0]:
                worst_top = (drop, (name, x, y))
            if kinds.get(name) == "register_files" and drop > worst_sram[0]:
                worst_sram = (drop, (name, x, y))
            if kinds.get(name) != "partitions":
                points.append((net, name, x, y, drop, drop))
                if drop > worst_sum[0]:
                    worst_sum = (drop, (name, x, y, drop, 0.0))

        worst_partition = (-1.0, None)
        instance_worst = {}
        for instance in partitions:
            if instance not in top_drop:
                raise Missing(f"{net}: the top's voltage file has no row for {instance}")
            # The top reports a macro at its worst supply node, so that figure
            # stands for every cell of the instance.
            at_pins = top_drop[instance]
            folder = args.partitions / instance
            own_report = read_keyed(folder / "drop.rpt")
            if report_value(own_report, "instance")[0] != instance:
                raise Missing(f"{folder}/drop.rpt is not the report of {instance}")
            own_scale = float(report_value(own_report, "instance", instance, "power_w")[2])
            if abs(own_scale - scale) > 1e-9:
                raise Missing(f"{instance} was analyzed at {own_scale}x, the top at {scale}x")
            own_supply = float(report_value(own_report, "net", "VDD", "volts")[0])
            if abs(own_supply - supply) > 1e-9:
                raise Missing(f"{instance} was analyzed at {own_supply} V, the top at {supply} V")
            instance_worst[instance] = (-1.0, None)
            for name, x, y, volts in read_voltages(folder / f"{net}.voltage.csv"):
                own = drop_of(volts, net, supply)
                if own > instance_worst[instance][0]:
                    instance_worst[instance] = (own, name)
                top_x, top_y = to_top(macros[instance], x, y)
                total = at_pins + own
                points.append((net, f"{instance}/{name}", top_x, top_y, total, at_pins))
                if own > worst_partition[0]:
                    worst_partition = (own, (f"{instance}/{name}", top_x, top_y))
                if total > worst_sum[0]:
                    worst_sum = (total, (f"{instance}/{name}", top_x, top_y, at_pins, own))

        def pct(volts):
            return 100.0 * volts / supply

        name, x, y, top_part, own_part = worst_sum[1]
        verdict = "PASS" if pct(worst_sum[0]) <= args.limit_pct else "FAIL"
        failed = failed or verdict == "FAIL"
        lines.append(f"{net} sum: worst {worst_sum[0] * 1e3:.2f} mV ({pct(worst_sum[0]):.3f}%) at {name} "
                     f"({x:.2f}, {y:.2f}) um, top {pct(top_part):.3f}% + partition {pct(own_part):.3f}%, "
                     f"limit {args.limit_pct:.2f}%: {verdict}")
        name, x, y = worst_top[1]
        share = "within" if pct(worst_top[0]) <= top_share else "over"
        lines.append(f"{net} top: worst {worst_top[0] * 1e3:.2f} mV ({pct(worst_top[0]):.3f}%) at {name} "
                     f"({x:.2f}, {y:.2f}) um, {share} the top's share of {top_share:.3f}%")
        if worst_sram[1] is None:
            raise Missing(f"{net}: the top's voltage file has no register file")
        name, x, y = worst_sram[1]
        lines.append(f"{net} register files: worst {worst_sram[0] * 1e3:.2f} mV ({pct(worst_sram[0]):.3f}%) "
                     f"at {name} ({x:.2f}, {y:.2f}) um")
        name, x, y = worst_partition[1]
        share = "within" if pct(worst_partition[0]) <= partition_share else "over"
        lines.append(f"{net} partition: worst {worst_partition[0] * 1e3:.2f} mV ({pct(worst_partition[0]):.3f}%) "
                     f"at {name} ({x:.2f}, {y:.2f}) um, {share} the partition's share of {partition_share:.3f}%")
        for instance in partitions:
            own, name = instance_worst[instance]
            lines.append(f"{net} {instance}: {pct(top_drop[instance] + own):.3f}% at {name}, top at its worst pin "
                         f"{pct(top_drop[instance]):.3f}% + own {pct(own):.3f}%")

    if args.points:
        with args.points.open("w") as handle:
            handle.write("net\tinstance\tx_um\ty_um\tsum_v\ttop_v\n")
            for net, name, x, y, total, top in points:
                handle.write(f"{net}\t{name}\t{x:.3f}\t{y:.3f}\t{total:.6e}\t{top:.6e}\n")

    lines.append(f"IR {'FAIL' if failed else 'PASS'} run {args.run}: worst sum against {args.limit_pct:.2f}% per rail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
