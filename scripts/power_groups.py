#!/usr/bin/env python3
"""Sum a per-instance power table of the top by group of instances."""

import argparse
import math
import pathlib
import re
import sys

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPED_HEADER = ["group", "line", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "basis"]

PARTITION_CELL = "output_port"
REGISTER_FILE_CELL = "fakeregfile_64x64"
PHYSICAL_CELL = re.compile(r"^(DECAPx\d+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL)$")
INVERTER_CELL = re.compile(r"^INV")

# GROUPS
# Printed in this order, each with its lines below it
GROUPS = [
    ("spine repeaters", []),
    ("spine gates", []),
    ("partitions", []),
    ("register files", []),
    ("ingress controllers", []),
    ("top-level logic", ["inverters"]),
    ("clock tree", []),
    ("hold buffers", []),
    ("the rest", ["ring", "promotion", "pressure floor logic", "reset synchronizers", "port buffers", "rebuffers",
                  "slew buffers", "remap buffers", "partition pins", "register-file pins"]),
    ("physical cells", []),
]

# Instance names, first match wins. The macros and the physical cells are
# taken by their cell before these are tried.
NAME_RULES = [
    (r"spine_\d+_\d+_repeater", "spine repeaters", None),
    (r"spine_.*", "spine gates", None),
    (r"u_spine\..*", "spine gates", None),
    (r"u_ingress\d+\..*", "ingress controllers", None),
    (r"_\d+_", "top-level logic", None),
    (r"clkbuf_.*|clock_root|clock_centre.*|clock_tap_.*|clock_branch_.*", "clock tree", None),
    (r"hold\d+", "hold buffers", None),
    (r"u_ring\.(floor_working|transfer_floor).*|u_promotion\.lane_floor.*", "the rest", "pressure floor logic"),
    (r"eco_floor_.*", "the rest", "pressure floor logic"),   # release 1.2's ECO cells, for comparisons
    (r"u_ring\..*", "the rest", "ring"),
    (r"u_promotion\..*", "the rest", "promotion"),
    (r"u_(core|ring)_reset\..*", "the rest", "reset synchronizers"),
    (r"(input|output)\d+", "the rest", "port buffers"),
    (r"rebuffer\d+", "the rest", "rebuffers"),
    (r"load_slew\d+", "the rest", "slew buffers"),
    (r"remap\d+", "the rest", "remap buffers"),
]
NAME_RULES = [(re.compile(pattern), group, line) for pattern, group, line in NAME_RULES]


class InputError(Exception):
    pass


class Sum:
    def __init__(self):
        self.count = 0
        self.watts = [0.0, 0.0, 0.0, 0.0]

    def add(self, values):
        self.count += 1
        self.watts = [total + value for total, value in zip(self.watts, values)]


def read_table(path):
    """Rows of (instance, cell, [internal, switching, leakage, total] in W)."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    rows = []
    seen = set()
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(TABLE_HEADER)}")
        for number, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != len(TABLE_HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {text.rstrip()!r}")
            if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-15):
                raise InputError(f"{path}:{number}: total_w is not the sum of the other three")
            if fields[0] in seen:
                raise InputError(f"{path}:{number}: instance {fields[0]} is listed twice")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], values))
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


def place(name, cell):
    """Group and line of one instance, or None."""
    if PHYSICAL_CELL.match(cell):
        return "physical cells", None
    if cell == PARTITION_CELL:
        return "partitions", None
    if cell == REGISTER_FILE_CELL:
        return "register files", None
    for pattern, group, line in NAME_RULES:
        if pattern.fullmatch(name):
            if group == "top-level logic" and INVERTER_CELL.match(cell):
                return group, "inverters"
            return group, line
    return None


def group_table(rows, partition_mw, register_file_mw):
    """Grouped figures in mW, as rows of the grouped TSV."""
    sums = {(group, None): Sum() for group, _ in GROUPS}
    sums.update({(group, line): Sum() for group, lines in GROUPS for line in lines})
    unplaced = []
    for name, cell, values in rows:
        where = place(name, cell)
        if where is None:
            unplaced.append(f"{name} ({cell})")
            continue
        group, line = where
        # The macros count once in their own group, at their figure. Their
        # table values, the power of their pins, go to the rest.
        if group in ("partitions", "register files"):
            sums[(group, None)].count += 1
            pins = "partition pins" if group == "partitions" else "register-file pins"
            sums[("the rest", pins)].add(values)
            sums[("the rest", None)].watts = [
                total + value for total, value in zip(sums[("the rest", None)].watts, values)]
            continue
        sums[(group, None)].add(values)
        if line is not None:
            sums[(group, line)].add(values)
    if unplaced:
        listed = ", ".join(unplaced[:10])
        more = f" and {len(unplaced) - 10} more" if len(unplaced) > 10 else ""
        raise InputError(f"instances that fit no group ({len(unplaced)}): {listed}{more}")

    figures = {
        "partitions": (partition_mw, "--partition-mw", "the partition's own figure"),
        "register files": (register_file_mw, "--register-file-mw", "the specification's figure"),
    }
    result = []
    for group, lines in GROUPS:
        for line in [None] + lines:
            entry = sums[(group, line)]
            milliwatts = [watts * 1e3 for watts in entry.watts]
            basis = "table"
            if line is None and group in figures:
                each, option, source = figures[group]
                milliwatts = [None, None, None, entry.count * each]
                basis = f"{entry.count} x {each:.3f} mW, {source} ({option})"
            elif line in ("partition pins", "register-file pins"):
                basis = "the table's values of the macros above, whose instances are counted there"
            result.append({"group": group, "line": line or "", "instances": entry.count,
                           "internal_mw": milliwatts[0], "switching_mw": milliwatts[1],
                           "leakage_mw": milliwatts[2], "total_mw": milliwatts[3], "basis": basis})
    return result


def with_total(grouped):
    heads = [row for row in grouped if not row["line"]]
    total = {"group": "total", "line": "", "instances": sum(row["instances"] for row in heads),
             "total_mw": sum(row["total_mw"] for row in heads), "basis": ""}
    for key in ("internal_mw", "switching_mw", "leakage_mw"):
        total[key] = None
    return grouped + [total]


def read_grouped(path):
    """Rows of a grouped TSV written earlier by --tsv."""
    rows = []
    with path.open() as handle:
        handle.readline()
        for number, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != len(GROUPED_HEADER):
                    raise ValueError
                row = dict(zip(GROUPED_HEADER, fields))
                row["instances"] = int(row["instances"])
                for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw"):
                    row[key] = float(row[key]) if row[key] else None
                if row["total_mw"] is None:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {text.rstrip()!r}")
            rows.append(row)
    if not any(row["group"] == "total" for row in rows):
        raise InputError(f"{path} has no total line")
    return rows


def load(path, partition_mw, register_file_mw):
    """Grouped rows of a per-instance table, or of a grouped TSV as it stands."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
    if header == GROUPED_HEADER:
        return read_grouped(path)
    return with_total(group_table(read_table(path), partition_mw, register_file_mw))


def label(row):
    return f"  {row['line']}" if row["line"] else row["group"]


def figure(value):
    return "-" if value is None else f"{value:.2f}"


def report(grouped, source):
    lines = [f"Power by group at TT, from {source}", "",
             f"{'group':<26}{'instances':>10}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}",
             f"{'':<26}{'':>10}{'mW':>11}{'mW':>11}{'mW':>10}{'mW':>10}"]
    notes = []
    for row in grouped:
        if row["group"] == "total":
            lines.append("-" * 78)
        count = "-" if row["line"] in ("partition pins", "register-file pins") else f"{row['instances']:,}"
        lines.append(f"{label(row):<26}{count:>10}{figure(row['internal_mw']):>11}"
                     f"{figure(row['switching_mw']):>11}{figure(row['leakage_mw']):>10}{figure(row['total_mw']):>10}")
        if row["basis"] not in ("", "table"):
            notes.append(f"{label(row).strip()}: {row['basis']}")
    table_mw = sum(row["total_mw"] for row in grouped
                   if not row["line"] and row["group"] not in ("partitions", "register files", "total"))
    return "\n".join(lines + [""] + notes + [f"from the table: {table_mw:.2f} mW"]) + "\n"


def comparison(before, after, before_source, after_source):
    keys = [(row["group"], row["line"]) for row in after]
    earlier = {(row["group"], row["line"]): row for row in before}
    lines = [f"Power by group at TT", f"before: {before_source}", f"after:  {after_source}", "",
             f"{'group':<26}{'before':>10}{'after':>10}{'change':>10}{'change':>9}"
             f"{'before':>10}{'after':>10}",
             f"{'':<26}{'mW':>10}{'mW':>10}{'mW':>10}{'%':>9}{'count':>10}{'count':>10}"]
    for key in keys + [key for key in earlier if key not in keys]:
        old = earlier.get(key)
        new = next((row for row in after if (row["group"], row["line"]) == key), None)
        row = new or old
        if row["group"] == "total":
            lines.append("-" * 85)
        old_mw = old["total_mw"] if old else 0.0
        new_mw = new["total_mw"] if new else 0.0
        change = new_mw - old_mw
        percent = f"{100 * change / old_mw:+.1f}" if old_mw else "-"
        pins = row["line"] in ("partition pins", "register-file pins")
        old_count = f"{old['instances']:,}" if old and not pins else "-"
        new_count = f"{new['instances']:,}" if new and not pins else "-"
        lines.append(f"{label(row):<26}{old_mw:>10.2f}{new_mw:>10.2f}{change:>+10.2f}{percent:>9}"
                     f"{old_count:>10}{new_count:>10}")
    return "\n".join(lines) + "\n"


def write_tsv(grouped, path):
    with path.open("w") as out:
        out.write("\t".join(GROUPED_HEADER) + "\n")
        for row in grouped:
            fields = [row["group"], row["line"], str(row["instances"])]
            fields += ["" if row[key] is None else f"{row[key]:.6f}"
                       for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw")]
            fields.append(row["basis"])
            out.write("\t".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=pathlib.Path, help="per-instance power table of the top")
    parser.add_argument("--partition-mw", type=float, required=True, help="power of one partition instance")
    parser.add_argument("--register-file-mw", type=float, required=True, help="power of one register file")
    parser.add_argument("--tsv", type=pathlib.Path, help="writes the grouped figures here as well")
    parser.add_argument("--out", type=pathlib.Path, help="writes the printed table here as well")
    parser.add_argument("--compare", type=pathlib.Path,
                        help="earlier per-instance table, or grouped TSV, printed as the before column")
    parser.add_argument("--compare-partition-mw", type=float, help="partition figure of the earlier table")
    parser.add_argument("--compare-register-file-mw", type=float, help="register file figure of the earlier table")
    args = parser.parse_args()

    try:
        after = load(args.table, args.partition_mw, args.register_file_mw)
        text = report(after, args.table)
        if args.compare:
            partition_mw = args.partition_mw if args.compare_partition_mw is None else args.compare_partition_mw
            register_file_mw = (args.register_file_mw if args.compare_register_file_mw is None
                                else args.compare_register_file_mw)
            before = load(args.compare, partition_mw, register_file_mw)
            text += "\n" + comparison(before, after, args.compare, args.table)
    except (InputError, OSError) as error:
        print(f"POWER FAIL {error}", file=sys.stderr)
        return 1
    if args.tsv:
        write_tsv(after, args.tsv)
    if args.out:
        args.out.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
