#!/usr/bin/env python3
"""Draw the summed static drop of each rail over the die, and the power grid."""

import argparse
import base64
import collections
import csv
import pathlib
import struct
import subprocess
import sys
import zlib

import numpy as np

from ir_sum import to_top

FONT = "DejaVu Sans"
LAYER_COLORS = {
    "M1": "#9e9e9e", "M2": "#64b5f6", "M3": "#81c784", "M4": "#ba68c8", "M5": "#ffb74d",
    "M6": "#7986cb", "M7": "#4db6ac", "M8": "#a1887f", "M9": "#e57373",
}
NET_COLORS = {"VDD": "#c62828", "VSS": "#1565c0"}
RAMP = [(0.0, (49, 54, 149)), (0.25, (69, 117, 180)), (0.45, (116, 173, 209)), (0.6, (254, 224, 144)),
        (0.8, (244, 109, 67)), (1.0, (165, 0, 38))]
OVER = (0, 0, 0)
EMPTY = (235, 235, 235)


def png_bytes(pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def color(share):
    if share > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(round(a + t * (b - a))) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def hex_color(rgb):
    return "#%02x%02x%02x" % rgb


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_bumps(path):
    bumps = []
    for line in pathlib.Path(path).read_text().splitlines()[1:]:
        if line.strip():
            net, x, y = line.split()
            bumps.append((net, float(x), float(y)))
    return bumps


def to_png(svg_text, out, colors):
    svg = out.with_suffix(".svg")
    svg.write_text(svg_text)
    subprocess.run(["convert", str(svg), "-colors", str(colors), f"PNG8:{out}"], check=True)
    svg.unlink()


class Frame:
    """Die coordinates in um to picture pixels, y upwards on the die."""

    def __init__(self, die, scale, left, top):
        self.x0, self.y0, self.x1, self.y1 = die
        self.scale = scale
        self.left = left
        self.top = top

    def x(self, um):
        return self.left + (um - self.x0) * self.scale

    def y(self, um):
        return self.top + (self.y1 - um) * self.scale

    def rect(self, x0, y0, x1, y1, style):
        return (f'<rect x="{self.x(x0):.2f}" y="{self.y(y1):.2f}" width="{(x1 - x0) * self.scale:.2f}" '
                f'height="{(y1 - y0) * self.scale:.2f}" {style}/>')

    def outline(self, x0, y0, x1, y1, fill, pixels):
        """Four filled bars, because the converter draws no stroke round a shape."""
        left, right, top, bottom = self.x(x0), self.x(x1), self.y(y1), self.y(y0)
        bars = [(left, top, right - left, pixels), (left, bottom - pixels, right - left, pixels),
                (left, top, pixels, bottom - top), (right - pixels, top, pixels, bottom - top)]
        return "".join(f'<rect x="{x:.2f}" y="{y:.2f}" width="{w:.2f}" height="{h:.2f}" fill="{fill}"/>'
                       for x, y, w, h in bars)


def die_of(shapes):
    for row in shapes:
        if row["net"] == "die":
            return tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
    sys.exit("the grid shapes give no die")


def macro_outlines(frame, macros, kind_styles):
    items = []
    for row in macros:
        style = kind_styles.get(row["kind"])
        if style is None:
            continue
        x = float(row["x_um"])
        y = float(row["y_um"])
        items.append(frame.outline(x, y, x + float(row["width_um"]), y + float(row["height_um"]), *style))
    return items


def cross(x, y, size, color, width):
    return "".join(f'<line x1="{x - size:.1f}" y1="{y + sign * size:.1f}" x2="{x + size:.1f}" '
                   f'y2="{y - sign * size:.1f}" stroke="{color}" stroke-width="{width}"/>' for sign in (1, -1))


def draw_map(args, net, points, macros, bumps, die, supply, summary):
    bin_um = args.bin_um
    columns = int(np.ceil((die[2] - die[0]) / bin_um))
    rows = int(np.ceil((die[3] - die[1]) / bin_um))
    worst = np.full((rows, columns), -1.0)
    selected = points[points["net"] == net]
    column = np.clip(((selected["x"] - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((die[3] - selected["y"]) / bin_um).astype(int), 0, rows - 1)
    np.maximum.at(worst, (row, column), selected["sum"])

    # A register file is one point at its centre, so its whole box is
    # painted with that point's drop.
    drops = dict(zip(selected["instance"], selected["sum"]))
    for macro in macros:
        if macro["kind"] != "register_files" or macro["instance"] not in drops:
            continue
        x0 = int((float(macro["x_um"]) - die[0]) / bin_um)
        x1 = int(np.ceil((float(macro["x_um"]) + float(macro["width_um"]) - die[0]) / bin_um))
        y0 = int((die[3] - float(macro["y_um"]) - float(macro["height_um"])) / bin_um)
        y1 = int(np.ceil((die[3] - float(macro["y_um"])) / bin_um))
        block = worst[y0:y1, x0:x1]
        np.maximum(block, drops[macro["instance"]], out=block)

    limit_volts = args.limit_pct / 100.0 * supply
    pixels = np.empty((rows, columns, 3), dtype=np.uint8)
    pixels[:] = EMPTY
    filled = worst >= 0.0
    table = np.array([color(i / 255.0) for i in range(256)] + [OVER], dtype=np.uint8)
    index = np.where(worst > limit_volts, 256, np.clip(worst / limit_volts * 255.0, 0, 255).astype(int))
    pixels[filled] = table[index[filled]]

    scale = args.width / (die[2] - die[0])
    frame = Frame(die, scale, 20, 70)
    width = int(args.width + 40)
    height = int(frame.y(die[1]) + 110)
    image = base64.b64encode(png_bytes(pixels)).decode()
    items = [f'<rect width="{width}" height="{height}" fill="white"/>',
             f'<image x="{frame.x(die[0]):.2f}" y="{frame.y(die[3]):.2f}" width="{args.width:.2f}" '
             f'height="{(die[3] - die[1]) * scale:.2f}" preserveAspectRatio="none" image-rendering="optimizeSpeed" '
             f'xlink:href="data:image/png;base64,{image}"/>']
    items += macro_outlines(frame, macros, {
        "partitions": ("#222222", 1.5),
        "register_files": ("#666666", 0.8),
    })
    items.append(frame.outline(*die, "black", 1.0))
    half = args.bump_um / 2.0
    for bump_net, x, y in bumps:
        if bump_net == net:
            items.append(frame.outline(x - half, y - half, x + half, y + half, "black", 2.5))
        else:
            items.append(frame.outline(x - half, y - half, x + half, y + half, "#9e9e9e", 1.0))

    place = summary["place"]
    items.append(cross(frame.x(place[0]), frame.y(place[1]), 9, "white", 5))
    items.append(cross(frame.x(place[0]), frame.y(place[1]), 9, "black", 2))

    items.append(f'<text x="20" y="28" font-family="{FONT}" font-size="20" font-weight="bold">{net}: static drop, '
                 f'top and partition added, at {summary["scale"]:.2f} times the workload power (TT, {supply:.2f} V)</text>')
    items.append(f'<text x="20" y="54" font-family="{FONT}" font-size="16">worst {summary["worst_pct"]:.3f}% '
                 f'({summary["worst_mv"]:.2f} mV) at the cross, limit {args.limit_pct:.1f}%. Squares: {net} bump pads '
                 f'(black) and the other rail\'s (grey). Outlines: partitions and register files. Run {args.run}.</text>')

    bar_left = 40
    bar_top = frame.y(die[1]) + 30
    bar_width = 600
    steps = 60
    for step in range(steps):
        rgb = color((step + 0.5) / steps)
        items.append(f'<rect x="{bar_left + step * bar_width / steps:.2f}" y="{bar_top:.1f}" '
                     f'width="{bar_width / steps + 0.5:.2f}" height="16" fill="{hex_color(rgb)}"/>')
    items.append(f'<rect x="{bar_left + bar_width + 10}" y="{bar_top:.1f}" width="40" height="16" fill="black"/>')
    for tick in range(7):
        value = args.limit_pct * tick / 6
        x = bar_left + bar_width * tick / 6
        items.append(f'<text x="{x:.1f}" y="{bar_top + 36:.1f}" font-family="{FONT}" font-size="14" '
                     f'text-anchor="middle">{value:.1f}%</text>')
    items.append(f'<text x="{bar_left + bar_width + 60}" y="{bar_top + 13:.1f}" font-family="{FONT}" '
                 f'font-size="14">over the limit; grey: no cell</text>')

    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" xmlns:xlink="http://www.w3.org/1999/xlink" '
           f'width="{width}" height="{height}">' + "".join(items) + "</svg>")
    to_png(svg, args.out_dir / f"ir_{net.lower()}.png", 96)


def clip(box, window):
    return [max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3])]


def is_strap(row):
    """Straps and rails, not the small landing pads of the via stacks."""
    x0, y0, x1, y1 = (float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
    return row["net"] in NET_COLORS and max(x1 - x0, y1 - y0) >= 1.0


def partition_pins(folder, macros):
    """The partitions' supply pins, from their own drop reports, in the top's coordinates."""
    pins = []
    for macro in macros:
        if macro["kind"] != "partitions":
            continue
        report = folder / macro["instance"] / "drop.rpt"
        for words in (line.split() for line in report.read_text().splitlines()):
            if words[:1] == ["pin"]:
                x0, y0 = to_top(macro, float(words[3]), float(words[4]))
                x1, y1 = to_top(macro, float(words[5]), float(words[6]))
                pins.append({"net": words[1], "layer": words[2], "x0_um": min(x0, x1), "y0_um": min(y0, y1),
                             "x1_um": max(x0, x1), "y1_um": max(y0, y1)})
    return pins


def strap_table(shapes):
    """Direction, width and pitch per net of each layer's straps."""
    by_layer = collections.defaultdict(list)
    for row in shapes:
        if is_strap(row):
            box = tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            by_layer[row["layer"]].append((row["net"], box))
    table = {}
    for layer, items in by_layer.items():
        vertical = sum(1 for _, b in items if b[3] - b[1] > b[2] - b[0])
        upright = vertical * 2 > len(items)
        widths = collections.Counter(round((b[2] - b[0]) if upright else (b[3] - b[1]), 3) for _, b in items)
        centres = sorted({round((b[0] + b[2]) / 2 if upright else (b[1] + b[3]) / 2, 3) for n, b in items if n == "VDD"})
        gaps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]) if b - a > 0.01)
        table[layer] = ("vertical" if upright else "horizontal", widths.most_common(1)[0][0],
                        gaps.most_common(1)[0][0] if gaps else 0.0, len(items))
    return table


def draw_grid(args, shapes, pins, macros, bumps, die):
    table = strap_table(shapes)
    layers = sorted(table, key=lambda name: int(name[1:]))
    scale = args.width / (die[2] - die[0])
    whole = Frame(die, scale, 20, 60)

    window_x = args.window[0]
    window_y = args.window[1]
    window = (window_x, window_y, window_x + args.window[2], window_y + args.window[3])
    zoom_scale = args.width / 2 / args.window[2]
    zoom_top = whole.y(die[1]) + 90
    zoom = Frame(window, zoom_scale, 20, zoom_top)
    zoom_height = args.window[3] * zoom_scale
    width = int(args.width + 40)
    height = int(zoom_top + zoom_height + 40)

    items = [f'<rect width="{width}" height="{height}" fill="white"/>']
    items.append(f'<text x="20" y="30" font-family="{FONT}" font-size="20" font-weight="bold">Power grid of '
                 f'the top: M8 and M9 straps and the bump pads over the whole die (run {args.run})</text>')
    items.append(whole.rect(*die, 'fill="#fafafa"'))
    for layer in ("M8", "M9"):
        for row in shapes:
            if row["layer"] != layer:
                continue
            box = [float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")]
            items.append(whole.rect(*box, f'fill="{NET_COLORS[row["net"]]}" fill-opacity="{0.35 if layer == "M8" else 0.6}"'))
    items += macro_outlines(whole, macros, {
        "partitions": ("black", 1.5),
        "register_files": ("#333333", 0.8),
    })
    items.append(whole.outline(*die, "black", 1.0))
    half = args.bump_um / 2.0
    for net, x, y in bumps:
        items.append(whole.outline(x - half, y - half, x + half, y + half, "black", 4.0))
        items.append(whole.outline(x - half, y - half, x + half, y + half, NET_COLORS[net], 2.5))
    items.append(whole.outline(*window, "black", 2.5))

    items.append(f'<text x="20" y="{zoom_top - 40:.1f}" font-family="{FONT}" font-size="18" font-weight="bold">'
                 f'Every layer in the framed window ({window[0]:.0f} to {window[2]:.0f} um by {window[1]:.0f} to '
                 f'{window[3]:.0f} um): VDD solid, VSS pale</text>')
    items.append(f'<text x="20" y="{zoom_top - 16:.1f}" font-family="{FONT}" font-size="15">Red: VDD, blue: VSS '
                 f'(upper panel). Each bump is a {args.bump_um:.0f} um pad; sources are where it meets the M9 straps '
                 f'of its net.</text>')
    clipped = []
    for layer in layers:
        for row in shapes + pins:
            if row["layer"] != layer or not is_strap(row):
                continue
            box = [float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")]
            if box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
                continue
            box = clip(box, window)
            opacity = 0.85 if row["net"] == "VDD" else 0.3
            clipped.append(zoom.rect(*box, f'fill="{LAYER_COLORS.get(layer, "#000000")}" fill-opacity="{opacity}"'))
    for row in macros:
        x = float(row["x_um"])
        y = float(row["y_um"])
        box = clip([x, y, x + float(row["width_um"]), y + float(row["height_um"])], window)
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(zoom.outline(*box, "black", 2.0))
    for net, x, y in bumps:
        box = clip([x - half, y - half, x + half, y + half], window)
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(zoom.outline(*box, NET_COLORS[net], 3.0))
    items += clipped
    items.append(zoom.outline(*window, "black", 1.0))

    legend_x = 20 + args.width / 2 + 40
    legend_y = zoom_top + 10
    items.append(f'<text x="{legend_x:.1f}" y="{legend_y:.1f}" font-family="{FONT}" font-size="16" '
                 f'font-weight="bold">Layer, direction, most common width and pitch per net</text>')
    for index, layer in enumerate(reversed(layers)):
        direction, strap_width, pitch, count = table[layer]
        y = legend_y + 30 + index * 28
        items.append(f'<rect x="{legend_x:.1f}" y="{y - 14:.1f}" width="30" height="18" '
                     f'fill="{LAYER_COLORS.get(layer, "#000000")}"/>')
        pitch_text = f"{pitch:.3f} um pitch" if pitch > 0 else "no repeat"
        items.append(f'<text x="{legend_x + 40:.1f}" y="{y:.1f}" font-family="{FONT}" font-size="15">{layer}: '
                     f'{direction}, {strap_width:.3f} um wide, {pitch_text}, {count} shapes</text>')
    items.append(f'<text x="{legend_x:.1f}" y="{legend_y + 30 + len(layers) * 28 + 10:.1f}" font-family="{FONT}" '
                 f'font-size="15">Black frames: partition outlines. Above their lower edge, M7 is the partitions\' own '
                 f'supply pins.</text>')

    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" xmlns:xlink="http://www.w3.org/1999/xlink" '
           f'width="{width}" height="{height}">' + "".join(items) + "</svg>")
    to_png(svg, args.out_dir / "power_grid.png", 64)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", required=True, help="summed points from the sum script")
    parser.add_argument("--summary", required=True, help="the sum script's report")
    parser.add_argument("--top", required=True, type=pathlib.Path, help="folder of the top's analysis")
    parser.add_argument("--partitions", required=True, type=pathlib.Path,
                        help="folder with one folder a partition instance")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--bump-um", type=float, default=16.0)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--width", type=float, default=1800.0, help="die width in pixels")
    parser.add_argument("--window", type=float, nargs=4, default=[8.0, 108.0, 50.0, 50.0],
                        help="x, y, width and height in um of the detail of the grid drawing")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out-dir", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out_dir.mkdir(parents=True, exist_ok=True)

    shapes = read_tsv(args.top / "grid_shapes.tsv")
    kinds = {row["instance"]: row["kind"] for row in read_tsv(args.top / "power.tsv")}
    macros = read_tsv(args.top / "macros.tsv")
    for macro in macros:
        macro["kind"] = kinds.get(macro["instance"], "other")
    bumps = read_bumps(args.bumps)
    die = die_of(shapes)

    summary_lines = pathlib.Path(args.summary).read_text().splitlines()
    supply = None
    scale = None
    worst = {}
    for line in summary_lines:
        words = line.split()
        if words[:1] == ["run"] and "supply" in words:
            supply = float(words[words.index("supply") + 1])
            scale = float(words[words.index("at") + 1])
        if len(words) > 2 and words[1] == "sum:" and words[0] in NET_COLORS:
            at = line.index(") um")
            place = line[line.index("(", line.index(" at ")) + 1:at].split(",")
            worst[words[0]] = {"worst_mv": float(words[3]), "worst_pct": float(words[5].strip("(%)")),
                               "place": (float(place[0]), float(place[1])), "scale": scale}
    if supply is None or set(worst) != set(NET_COLORS):
        sys.exit(f"{args.summary} lacks the supply or a rail's worst figure")

    rows = read_tsv(args.points)
    points = np.zeros(len(rows), dtype=[("net", "U3"), ("instance", object), ("x", float), ("y", float),
                                        ("sum", float)])
    for index, row in enumerate(rows):
        points[index] = (row["net"], row["instance"], float(row["x_um"]), float(row["y_um"]), float(row["sum_v"]))
    for net in NET_COLORS:
        draw_map(args, net, points, macros, bumps, die, supply, worst[net])
    draw_grid(args, shapes, partition_pins(args.partitions, macros), macros, bumps, die)
    for name in ("ir_vdd.png", "ir_vss.png", "power_grid.png"):
        path = args.out_dir / name
        print(f"{path}: {path.stat().st_size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
