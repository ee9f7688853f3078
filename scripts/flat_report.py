#!/usr/bin/env python3
"""Summarize the flat timing sessions of a hierarchy: slack by path class, or clock arrivals and skew."""

import argparse
import csv
import fnmatch
import re
import statistics
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
CLASSES = ("partition", "boundary", "top")
CLASS_NAMES = {"partition": "inside a partition", "boundary": "top <-> partition", "top": "top only"}
PATH_COUNT = 5
BRACED = re.compile(r"\[get_(pins|cells)\s+(?:-\w+\s+)*\{([^{}]*)\}")
BARE = re.compile(r"\[get_(pins|cells)\s+(?:-\w+\s+)*([^\s{}\[\]]+)\]")
WORD = re.compile(r"\{([^{}]*)\}|\"([^\"]*)\"|(\S+)")


class Session:
    """One mode at one corner: the folder that the timer wrote."""

    def __init__(self, folder, failures):
        self.folder = Path(folder)
        self.name = self.folder.name
        self.failures = failures

    def fail(self, text):
        self.failures.append(f"{self.name}: {text}")

    def read(self, name):
        path = self.folder / name
        if not path.is_file():
            self.fail(f"{path} is missing")
            return None
        return path.read_text()


def number(session, figures, key, kind=float):
    if key not in figures:
        session.fail(f"no value for {key}")
        return None
    try:
        return kind(figures[key])
    except ValueError:
        session.fail(f"unreadable value for {key}: {figures[key]!r}")
        return None


def log_sections(session, text):
    """Warnings and errors while the parasitics and the constraints are read."""
    for section in ("parasitics", "constraints"):
        match = re.search(rf"^FLAT SECTION {section}\n(.*?)^FLAT SECTION end$", text, re.M | re.S)
        if not match:
            session.fail(f"the log has no complete {section} section")
            continue
        for line in match.group(1).splitlines():
            if re.search(r"\b(WARNING|ERROR|Warning|Error)\b", line):
                session.fail(f"{section}: {line.strip()}")
    for line in text.splitlines():
        if line.startswith("[ERROR"):
            session.fail(f"log: {line.strip()}")


def command_arguments(text, start):
    """Words of the command that starts at index start, up to its closing bracket."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char in "[{":
            depth += 1
        elif char in "]}":
            if depth == 0:
                break
            depth -= 1
        elif char == "\n" and depth == 0:
            break
        index += 1
    return [braced or quoted or bare for braced, quoted, bare in WORD.findall(text[start:index])]


def sdc_objects(text):
    """Pin and cell patterns that an SDC names, and the arguments that only a run could resolve."""
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    text = text.replace("\\\n", " ")
    named = []
    unresolved = []
    for match in re.finditer(r"\bget_(pins|cells)\b", text):
        words = command_arguments(text, match.end())
        skip = False
        for word in words:
            if skip:
                skip = False
            elif word.startswith("-"):
                skip = word in ("-filter", "-of_objects")
            elif "$" in word or "[" in word and not re.fullmatch(r"[^\[\]]*(\[[0-9*]+\][^\[\]]*)+", word):
                unresolved.append(word)
            else:
                named.extend((match.group(1), name) for name in word.split())
    return named, unresolved


def module_objects(named, hierarchy):
    """Those of the named pins and cells that belong to a module instance."""
    found = set()
    for kind, name in named:
        owner = name if kind == "cells" else name.rsplit("/", 1)[0] if "/" in name else ""
        if any(fnmatch.fnmatchcase(instance, owner) for instance in hierarchy):
            found.add(f"{kind[:-1]} {name}")
    return sorted(found)


def failing_starts(session, check):
    """Failing endpoints grouped by startpoint, with bit indices folded: count, worst slack, start, worst end."""
    text = session.read(f"{check}_failing.tsv")
    if text is None:
        return []
    groups = {}
    for row in csv.DictReader(text.splitlines(), delimiter="\t"):
        try:
            slack = float(row["slack_ps"])
        except (KeyError, TypeError, ValueError):
            session.fail(f"unreadable line of {check}_failing.tsv: {row}")
            continue
        start = re.sub(r"\[\d+\]", "[*]", row["startpoint"])
        count, worst, end = groups.get(start, (0, slack, row["endpoint"]))
        groups[start] = (count + 1, min(worst, slack), row["endpoint"] if slack <= worst else end)
    ranked = sorted(((count, worst, start, end) for start, (count, worst, end) in groups.items()),
                    key=lambda item: item[1])
    return ranked[:PATH_COUNT]


def timing_session(session, limit):
    text = session.read("timing.txt")
    log = session.read("session.log")
    sdc = session.read("applied.sdc")
    hierarchy_text = session.read("hierarchy.txt")
    if None in (text, log, sdc, hierarchy_text):
        return None
    figures = {}
    paths = {check: [] for check in CHECKS}
    unannotated = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0].endswith("_path") and words[0][:-5] in CHECKS and len(words) == 4:
            try:
                paths[words[0][:-5]].append((float(words[1]), words[2], words[3]))
            except ValueError:
                session.fail(f"unreadable path line: {line}")
        elif words[0] == "unannotated_driver":
            unannotated.append(words[1])
        elif len(words) == 2:
            figures[words[0]] = words[1]
        else:
            session.fail(f"unreadable line: {line}")

    result = {"mode": figures.get("mode"), "corner": figures.get("corner")}
    if f"{result['mode']}_{result['corner']}" != session.name:
        session.fail(f"the figures are of mode {result['mode']} at {result['corner']}")
    for check in CHECKS:
        for key, kind in (("worst_ps", float), ("tns_ps", float), ("failing_endpoints", int)):
            result[f"{check}_{key}"] = number(session, figures, f"{check}_{key}", kind)
        for group in CLASSES:
            result[f"{check}_{group}_worst_ps"] = number(session, figures, f"{check}_{group}_worst_ps")
            result[f"{check}_{group}_failing"] = number(session, figures, f"{check}_{group}_failing_endpoints", int)
        if not paths[check]:
            session.fail(f"no {check} path listed")
        paths[check].sort()
        result[f"{check}_paths"] = paths[check][:PATH_COUNT]
        result[f"{check}_failing_starts"] = failing_starts(session, check)

        worst = [result[f"{check}_worst_ps"]] + [result[f"{check}_{group}_worst_ps"] for group in CLASSES]
        if all(value is not None for value in worst) and min(worst[1:]) != worst[0]:
            session.fail(f"{check}: the worst slack of the classes, {min(worst[1:])}, is not that of the design, "
                         f"{worst[0]}")
        for group in CLASSES:
            slack = result[f"{check}_{group}_worst_ps"]
            if slack is not None and slack < 0:
                session.fail(f"{check} slack {slack:.1f} ps {CLASS_NAMES[group]}, "
                             f"{endpoints(result[f'{check}_{group}_failing'])} failing")

    loaded = number(session, figures, "unannotated_loaded", int)
    result["unannotated_loaded"] = loaded
    result["unannotated_idle"] = number(session, figures, "unannotated_idle", int)
    if loaded is not None:
        if loaded != len(unannotated):
            session.fail(f"{loaded} unannotated drivers counted, {len(unannotated)} listed")
        if loaded > limit:
            session.fail(f"{loaded} drivers with loads have no parasitics (limit {limit}), "
                         f"first {', '.join(unannotated[:3])}")

    log_sections(session, log)
    hierarchy = set(hierarchy_text.split())
    if not hierarchy:
        session.fail("no partition instance in the linked design")
    # The timer may resolve a module pin to the leaf pins on its net, so the
    # SDC as written is read too, and the constraints as applied after it.
    source = figures.get("sdc_file")
    source_text = None
    if source is None:
        session.fail("no value for sdc_file")
    elif not Path(source).is_file():
        session.fail(f"{source} is missing")
    else:
        source_text = Path(source).read_text()
    if source_text is not None:
        named, unresolved = sdc_objects(source_text)
        for word in unresolved:
            session.fail(f"{source} names pins or cells by {word!r}, which cannot be checked without a run")
        for item in module_objects(named, hierarchy):
            session.fail(f"{source} names the {item} of a module instance")
        result["sdc_source_objects"] = len(named)
    applied = [(kind, name) for kind, names in BRACED.findall(sdc) for name in names.split()]
    applied += BARE.findall(sdc)
    for item in module_objects(applied, hierarchy):
        session.fail(f"the constraints as applied name the {item} of a module instance")
    result["sdc_objects"] = len(applied)
    check_setup = session.read("check_setup.rpt")
    result["check_setup"] = " ".join(check_setup.split()) if check_setup else ""
    result["reference_pins"] = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", sdc)))
    return result


def endpoints(count):
    return f"{count} endpoint{'' if count == 1 else 's'}"


def format_ps(value, width=8):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def timing_report(sessions, results, limit):
    lines = ["Flat static timing: the top's netlist with each partition instance's own netlist, each level's "
             "extracted parasitics, propagated clocks, one corner per session. Slack in ps.", ""]
    header = f"{'session':<10} {'check':<6} {'worst':>8} {'TNS':>10} {'failing':>8}"
    header += "".join(f" {CLASS_NAMES[group]:>20}" for group in CLASSES)
    lines += [header, "-" * len(header)]
    for session in sessions:
        result = results.get(session.name)
        if not result:
            lines.append(f"{session.name:<10} no figures")
            continue
        for check in CHECKS:
            row = f"{session.name:<10} {check:<6} {format_ps(result[f'{check}_worst_ps'])} "
            row += f"{format_ps(result[f'{check}_tns_ps'], 10)} {result[f'{check}_failing_endpoints']!s:>8}"
            for group in CLASSES:
                cell = f"{format_ps(result[f'{check}_{group}_worst_ps'], 0)} ({result[f'{check}_{group}_failing']})"
                row += f" {cell:>20}"
            lines.append(row)
    lines += ["", "A class cell gives its worst slack and, in parentheses, its failing endpoints. A path from "
              "one partition to another counts as top <-> partition.", ""]

    for session in sessions:
        result = results.get(session.name)
        if not result:
            continue
        lines.append(f"{session.name}: worst paths, one an endpoint")
        for check in CHECKS:
            for slack, start, end in result[f"{check}_paths"]:
                lines.append(f"  {check:<6} {slack:8.1f}  {start} -> {end}")
        for check in CHECKS:
            for count, slack, start, end in result[f"{check}_failing_starts"]:
                lines.append(f"  {check} failing: {endpoints(count)} from {start}, worst {slack:.1f} ps (to {end})")
        lines.append(f"  parasitics: {result['unannotated_loaded']} drivers with loads unannotated (limit {limit}), "
                     f"{result['unannotated_idle']} output pins without a load")
        lines.append(f"  constraints: {result.get('sdc_source_objects', '-')} pins and cells named in the SDC, "
                     f"{result['sdc_objects']} as applied, none of a module; port budget reference "
                     f"{', '.join(result['reference_pins']) or 'none'}")
        lines.append(f"  check_setup: {result['check_setup'] or 'clean'}")
        lines.append(f"  full paths, five a class: {session.folder}/setup_paths.rpt, hold_paths.rpt")
        lines.append("")
    return lines


def load_arrivals(session):
    text = session.read("arrivals.tsv")
    if text is None:
        return []
    rows = []
    reader = csv.DictReader(text.splitlines(), delimiter="\t")
    for row in reader:
        try:
            early = float(row["early_ps"])
            late = float(row["late_ps"])
        except (KeyError, TypeError, ValueError):
            session.fail(f"unreadable arrival line: {row}")
            continue
        rows.append((row["group"], row["pin"], row["clock"], early, late))
    return rows


def skew_figures(session):
    """Setup and hold skew of each clock as the timer reports it."""
    text = session.read("clock_skew.rpt")
    if text is None:
        return {}
    figures = {}
    for clock, body in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", text, re.M | re.S):
        match = re.search(r"^\s*(-?[0-9.]+) (setup|hold) skew$", body, re.M)
        if match:
            figures[(clock, match.group(2))] = float(match.group(1))
    return figures


def spread_row(label, clock, values, partition_count=None):
    middles = [(early + late) / 2 for early, late in values]
    row = f"  {label:<28} {clock:<9} {len(middles):>6}"
    if partition_count is not None:
        row += f" {partition_count:>6}"
    else:
        row += f" {'':>6}"
    row += f" {min(early for early, _ in values):8.1f} {min(middles):8.1f} {statistics.fmean(middles):8.1f}"
    row += f" {max(middles):8.1f} {max(late for _, late in values):8.1f} {max(middles) - min(middles):8.1f}"
    return row


def clock_session(session, partitions):
    rows = load_arrivals(session)
    skews = skew_figures(session)
    lines = [f"{session.name}"]
    header = (f"  {'group':<28} {'clock':<9} {'pins':>6} {'in prt':>6} {'early':>8} {'min':>8} {'mean':>8} "
              f"{'max':>8} {'late':>8} {'spread':>8}")
    lines += [header, "  " + "-" * (len(header) - 2)]
    groups = {}
    for group, pin, clock, early, late in rows:
        groups.setdefault((group, clock), []).append((pin, early, late))

    def values(group, clock=None):
        return [(early, late) for (name, own_clock), items in groups.items() if name == group
                and (clock is None or own_clock == clock) for _, early, late in items]

    clocks = sorted({clock for _, clock in groups})
    for clock in clocks:
        top = values("register:top", clock)
        if top:
            lines.append(spread_row("top registers", clock, top))
    required = [("register:top", "core_clk")]
    partition_values = []
    partition_means = []
    pin_values = []
    insertions = []
    for instance in partitions:
        own = values(f"register:{instance}", "core_clk")
        pin = values(f"clock_pin:{instance}", "core_clk")
        required += [(f"register:{instance}", "core_clk"), (f"clock_pin:{instance}", "core_clk")]
        if pin:
            lines.append(spread_row(f"{instance} clock pin", "core_clk", pin))
            pin_values += pin
        if own:
            lines.append(spread_row(f"{instance} registers", "core_clk", own))
            partition_values += own
            partition_means.append(statistics.fmean((early + late) / 2 for early, late in own))
        if pin and own:
            insertions.append(partition_means[-1] - statistics.fmean((early + late) / 2 for early, late in pin))
    if partition_values:
        lines.append(spread_row("partition clock pins", "core_clk", pin_values))
        lines.append(spread_row("partition registers", "core_clk", partition_values))
        lines.append(f"  {'means of the partitions':<28} {'core_clk':<9} {len(partition_means):>6} {'':>6} "
                     f"{'':>8} {min(partition_means):8.1f} {statistics.fmean(partition_means):8.1f} "
                     f"{max(partition_means):8.1f} {'':>8} {max(partition_means) - min(partition_means):8.1f}")
    if insertions:
        lines.append(f"  mean insertion from a partition's clock pin to its registers: {min(insertions):.1f} to "
                     f"{max(insertions):.1f}")

    port_groups = sorted({group for group, _ in groups if group.startswith("port:")})
    for clock in clocks:
        every = []
        for group in port_groups:
            items = groups.get((group, clock), [])
            if not items:
                continue
            inside = sum(1 for pin, _, _ in items if pin.split("/", 1)[0] in partitions)
            lines.append(spread_row(f"port registers, {group[5:]}", clock, [(e, l) for _, e, l in items], inside))
            every += items
        if every:
            inside = sum(1 for pin, _, _ in every if pin.split("/", 1)[0] in partitions)
            lines.append(spread_row("port registers, all", clock, [(e, l) for _, e, l in every], inside))
    for group, clock in [("port:ingress", "core_clk"), ("port:egress", "core_clk")] + required:
        if (group, clock) not in groups:
            session.fail(f"no clock arrival for {group} on {clock}")

    core = values("register:top", "core_clk") + partition_values
    if core and values("register:top", "core_clk"):
        every_mean = statistics.fmean((early + late) / 2 for early, late in core)
        top_mean = statistics.fmean((early + late) / 2 for early, late in values("register:top", "core_clk"))
        lines.append(f"  mean core_clk arrival: {every_mean:.1f} over all {len(core)} registers, {top_mean:.1f} "
                     f"over the top's own, {every_mean - top_mean:+.1f} between them")

    for clock in clocks:
        for check in ("setup", "hold"):
            if (clock, check) not in skews:
                session.fail(f"no {check} skew reported for {clock}")
        if all((clock, check) in skews for check in ("setup", "hold")):
            lines.append(f"  timer's skew of {clock} between registers joined by a path: "
                         f"{skews[(clock, 'setup')]:.1f} setup, {skews[(clock, 'hold')]:.1f} hold")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("timing", "clock"))
    parser.add_argument("sessions", nargs="+", help="folders named MODE_CORNER")
    parser.add_argument("--partitions", nargs="+", required=True, help="partition instance names")
    parser.add_argument("--unannotated-limit", type=int, default=0,
                        help="drivers with loads that may lack parasitics")
    parser.add_argument("--run", default="", help="name of the layout, for the report's first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    sessions = [Session(folder, failures) for folder in args.sessions]
    lines = [f"Layout: {args.run}"] if args.run else []
    if args.kind == "timing":
        results = {}
        for session in sessions:
            result = timing_session(session, args.unannotated_limit)
            if result:
                results[session.name] = result
        lines += timing_report(sessions, results, args.unannotated_limit)
    else:
        lines += ["Clock arrival in ps at the rising edge of each pin, derates included: early is the earliest "
                  "early arrival, late the latest late one, and min, mean, max and spread are taken midway "
                  "between early and late. 'in prt' counts the pins inside partitions. The specification sets "
                  "no limit on these figures.", ""]
        for session in sessions:
            lines += clock_session(session, args.partitions)

    verdict = "FLAT PASS" if not failures else "FLAT FAIL"
    lines += [f"{verdict} {failure}" for failure in failures] or [verdict]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
