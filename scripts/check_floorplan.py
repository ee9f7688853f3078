#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import collections
import re
import sys


# SETTINGS

def tcl_words(text):
    """Split a Tcl list into words, braces grouping as Tcl does."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    """The plain 'set NAME VALUE' lines of a Tcl settings file."""
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end]
        else:
            settings[match.group(1)] = text[start:].split()[0]
    return settings


# LEF

def read_lef(paths):
    layers, cells = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            direction = re.search(r"\bDIRECTION\s+(\w+)", body)
            if kind and kind.group(1) == "ROUTING":
                layers[name] = direction.group(1) if direction else None
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)(?:\s+(\w+))?", body)
            pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:(?!^\s*END).)*?DIRECTION\s+(\w+)", body, re.M | re.S))
            cells[name] = {
                "pins": pins,
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "subclass": kind.group(2) if kind and kind.group(2) else "",
            }
    return layers, cells


# DEF

def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = []
    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale))
    design["rows"] = rows

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "cell": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(section("PINS")):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    wires = []
    for statement in statements(section("SPECIALNETS")):
        net = statement.split()[1]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? ((?:\( [-\d*]+ [-\d*]+(?: [-\d*]+)? \) ?){2})", statement):
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            (x1, y1), (x2, y2) = coords
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wires.append((net, layer, int(width) / scale,
                          int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))
    design["supply_wires"] = wires

    nets = {}
    routed_layers = collections.Counter()
    for statement in statements(section("NETS")):
        name = statement.split()[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            routed_layers[layer] += 1
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_of(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else 0


def layer_index(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0


def check_utilization(report, design, cells, settings):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + cells_height(cells, design))
    design["core"] = core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"].values():
        cell = cells.get(component["cell"])
        if cell is None:
            report.check("cells", False, f"no LEF size for {component['cell']}")
            return
        area += cell["width"] * cell["height"]
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    report.check("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} instances unplaced")
    utilization = area / core_area
    limit = float(settings["core_utilization"])
    report.check("utilization", utilization <= limit,
                 f"{100 * utilization:.1f}% of a {core_area:.0f} um2 core (limit {100 * limit:.0f}%)")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["core_aspect"])
    report.check("core aspect", abs(height / width - aspect) < 0.02,
                 f"{width:.2f} x {height:.2f} um, height over width {height / width:.3f} (plan {aspect})")


def cells_height(cells, design):
    sites = [c for c in cells.values() if c["class"] == "CORE"]
    return min(c["height"] for c in sites) if sites else 0.0


def check_keepouts(report, design, settings):
    core, die = design["core"], design["die"]
    margins = [float(v) for v in tcl_words(settings["core_margins"])]
    south, north, west, east = margins
    expected = (die[0] + west, die[1] + south, die[2] - east, die[3] - north)
    report.check("core margins", all(abs(a - b) < 0.01 for a, b in zip(core, expected)),
                 f"core {core} against die {die} with margins {margins}")
    outside = [name for name, c in design["components"].items()
               if c["x"] is not None and not (core[0] - 1e-3 <= c["x"] <= core[2] and core[1] - 1e-3 <= c["y"] <= core[3])]
    report.check("pin band free of cells", not outside,
                 f"{len(outside)} instances outside the core" + (f", such as {outside[0]}" if outside else ""))
    head_layers = tcl_words(settings["head_layers"])
    # The rail on the core's edge is centred on it, so straps may enclose its
    # vias by up to one M3 pitch below the edge.
    enclosure = 0.036
    intruding = [w for w in design["supply_wires"]
                 if w[1] in head_layers and min(w[4], w[6]) < core[1] - enclosure]
    straps = [w for w in design["supply_wires"] if w[1] in head_layers]
    report.check("straps stop short of the pin band", straps and not intruding,
                 f"{len(straps)} {'/'.join(head_layers)} supply wires, {len(intruding)} reach below "
                 f"y = {core[1] - enclosure:.3f} um" + (f" ({intruding[0][0]} {intruding[0][1]} at x = {intruding[0][3]})" if intruding else ""))


def check_pins(report, design, layers, settings):
    die = design["die"]
    pins = {n: p for n, p in design["pins"].items() if p["use"] == "SIGNAL"}
    sides = dict(zip(*[iter(tcl_words(settings["pin_sides"]))] * 2))
    expected = {}
    for side, buses in sides.items():
        for bus in tcl_words(buses):
            expected[bus] = side

    def side_of(pin):
        x, y = pin["x"], pin["y"]
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get)

    wrong, unknown, unplaced, bad_layer = [], [], [], []
    for name, pin in pins.items():
        if pin["x"] is None:
            unplaced.append(name)
            continue
        side = side_of(pin)
        want = expected.get(bus_name(name))
        if want is None:
            unknown.append(name)
        elif side != want:
            wrong.append(f"{name} on {side}")
        direction = layers.get(pin["layer"])
        across = "VERTICAL" if side in ("south", "north") else "HORIZONTAL"
        if direction != across:
            bad_layer.append(f"{name} on {pin['layer']}")
    report.check("pins placed", not unplaced, f"{len(unplaced)} of {len(pins)} unplaced")
    report.check("pin sides", not wrong and not unknown,
                 f"{len(wrong)} on the wrong edge, {len(unknown)} with no planned edge" +
                 (f" ({(wrong + unknown)[0]})" if wrong or unknown else ""))
    report.check("pin layers cross their edge", not bad_layer,
                 f"{len(bad_layer)} pins run along their edge" + (f" ({bad_layer[0]})" if bad_layer else ""))

    # Head pins: bit k of every ingress side by side, layers taking turns
    heads = sorted((p["x"], n) for n, p in pins.items() if bus_name(n) == "head_flit")
    if heads:
        keys = [(bit_of(n) % 284, bit_of(n) // 284) for _, n in heads]
        report.check("head pins interleaved by bit", keys == sorted(keys),
                     f"{len(heads)} head pins in bit-major order along x" if keys == sorted(keys)
                     else f"order breaks at {heads[[a > b for a, b in zip(keys, keys[1:])].index(True)][1]}")
        south = sorted((p["x"], p["layer"]) for n, p in pins.items() if side_of(p) == "south")
        head_layers = tcl_words(settings["head_layers"])
        turns = sum(1 for (_, a), (_, b) in zip(south, south[1:]) if a == b)
        report.check("south layers alternate", turns == 0 and {l for _, l in south} <= set(head_layers),
                     f"{turns} neighbours share a layer, layers {sorted({l for _, l in south})}")
        slices = collections.defaultdict(list)
        for x, name in heads:
            slices[bit_of(name) % 284].append(x)
        pitch = (heads[-1][0] - heads[0][0]) / max(1, len(heads) - 1)
        offsets = [abs(pins[f"egr_flit[{bit}]"]["x"] - sum(xs) / len(xs))
                   for bit, xs in slices.items() if f"egr_flit[{bit}]" in pins]
        report.check("egress pins above their slice", offsets and max(offsets) <= 2 * pitch,
                     f"largest offset {max(offsets) if offsets else 0:.3f} um against a slot pitch of {pitch:.3f} um")
    clock = pins.get("core_clk")
    if clock:
        centre = (die[0] + die[2]) / 2
        report.check("clock at the centre of the south edge", abs(clock["x"] - centre) <= 0.5,
                     f"core_clk at x = {clock['x']:.3f} um, centre {centre:.3f} um")


def check_macros(report, design, cells, settings):
    allowed = tcl_words(settings.get("macro_orientations", "N FN FS S"))
    macros = {n: c for n, c in design["components"].items() if cells[c["cell"]]["class"] == "BLOCK"}
    wrong = [f"{n} {c['orient']}" for n, c in macros.items() if c["orient"] not in allowed or c["status"] != "FIXED"]
    report.check("macro orientation", not wrong,
                 f"{len(macros)} macros, {len(wrong)} not fixed in {' '.join(allowed)}" + (f" ({wrong[0]})" if wrong else ""))


def chain_links(design, cells):
    """Driver of every net, and the net on every input pin."""
    driver, net_at = {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            net_at[(inst, pin)] = net
            cell = cells[design["components"][inst]["cell"]]
            if cell["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
    return driver, net_at


def through_buffers(design, cells, driver, net_at, net):
    """Walk back from a net through buffers and inverters to a flop or a port.
    Returns the source and the number of inversions on the way."""
    inversions = 0
    while net in driver:
        inst, pin = driver[net]
        if inst == "PIN":
            return ("PIN", pin), inversions
        cell = design["components"][inst]["cell"]
        inputs = [p for p, d in cells[cell]["pins"].items() if d == "INPUT"]
        if not re.match(r"(BUF|INV|HB|CKINV)", cell) or len(inputs) != 1:
            return (inst, pin), inversions
        inversions += cell.startswith(("INV", "CKINV"))
        net = net_at.get((inst, inputs[0]))
    return None, inversions


def check_chains(report, design, cells, settings):
    scan = re.compile(settings["scan_cell"])
    plain = re.compile(settings["plain_flop"])
    components = design["components"]
    flops = {n for n, c in components.items() if scan.search(c["cell"])}
    leftover = [n for n, c in components.items() if plain.search(c["cell"])]
    report.check("every flop is a scan flop", not leftover,
                 f"{len(flops)} scan flops, {len(leftover)} plain flops left")
    output = settings["scan_output"]
    driver, net_at = chain_links(design, cells)

    # Link each scan input to the flop or port that shifts into it
    following, problems, inverted = {}, [], {}
    for flop in flops:
        net = net_at.get((flop, "SI"))
        source, inverted[flop] = through_buffers(design, cells, driver, net_at, net)
        if source is None or (source[0] != "PIN" and (source[0] not in flops or source[1] != output)):
            problems.append(f"{flop}/SI is fed by {source}")
            continue
        following.setdefault(source[0] if source[0] != "PIN" else source, []).append(flop)
    for port, pin in design["pins"].items():
        if pin.get("direction") != "OUTPUT" or not port.startswith("scan_out"):
            continue
        net = [n for n, terms in design["nets"].items() if ("PIN", port) in terms]
        source, inverted[port] = through_buffers(design, cells, driver, net_at, net[0] if net else None)
        if source and source[0] in flops:
            following.setdefault(source[0], []).append(("PIN", port))

    count = int(settings["scan_chain_count"])
    lengths, seen, parities = [], set(), []
    for chain in range(count):
        head = following.get(("PIN", f"scan_in[{chain}]"), [])
        if len(head) != 1:
            problems.append(f"scan_in[{chain}] feeds {len(head)} scan inputs")
            lengths.append(0)
            continue
        length, current = 0, head[0]
        inversions = inverted.get(f"scan_out[{chain}]", 0)
        while current not in seen:
            seen.add(current)
            length += 1
            inversions += 1 + inverted[current]
            nexts = [n for n in following.get(current, []) if n != ("PIN", f"scan_out[{chain}]")]
            ends = [n for n in following.get(current, []) if n == ("PIN", f"scan_out[{chain}]")]
            if ends and not nexts:
                break
            if len(nexts) != 1:
                problems.append(f"chain {chain} breaks at {current}, which feeds {len(nexts)} scan inputs")
                break
            current = nexts[0]
        lengths.append(length)
        parities.append("inverted" if inversions % 2 else "true")
    missing = len(flops - seen)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report.check("scan chains", not problems and not missing and balanced,
                 f"{count} chains of {lengths}, {missing} flops on no chain, scan_out is scan_in "
                 f"{'/'.join(parities)} after a full shift" + (f"; {problems[0]}" if problems else ""))


def check_layers(report, design, settings):
    low, high = tcl_words(settings["signal_layers"].replace("-", " "))
    supply = settings["supply_pin_layer"]
    signal_pins = [n for n, p in design["pins"].items() if p["use"] == "SIGNAL"
                   and not layer_index(low) <= layer_index(p["layer"] or "M0") <= layer_index(high)]
    report.check("signal pins within the routing layers", not signal_pins,
                 f"{len(signal_pins)} pins outside {low}-{high}" + (f" ({signal_pins[0]})" if signal_pins else ""))
    supply_pins = {n: p["layer"] for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    report.check("supply pins", supply_pins and set(supply_pins.values()) == {supply},
                 f"{sorted(supply_pins)} on {sorted(set(supply_pins.values()))}, planned {supply}")
    top_supply = max((layer_index(w[1]) for w in design["supply_wires"]), default=0)
    report.check("grid ends at the supply pin layer", top_supply == layer_index(supply),
                 f"highest supply wire on M{top_supply}")
    above = {l: c for l, c in design["routed_layers"].items() if layer_index(l) > layer_index(high)}
    report.check("signal wires within the routing layers", not above,
                 f"{sum(design['routed_layers'].values())} routed segments, {sum(above.values())} above {high}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layers, cells = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()
    check_utilization(report, design, cells, settings)
    check_keepouts(report, design, settings)
    check_pins(report, design, layers, settings)
    check_macros(report, design, cells, settings)
    check_chains(report, design, cells, settings)
    check_layers(report, design, settings)
    print(f"{'FLOORPLAN PASS' if not report.failures else 'FLOORPLAN FAIL'}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
