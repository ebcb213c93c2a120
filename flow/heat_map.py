#!/usr/bin/env python3
# ------------------------------------------------------------------
# heat_map.py: supply drop and routing congestion maps
# ------------------------------------------------------------------

import argparse
import csv
import json
import re
import struct
import subprocess
import sys
import tomllib
import zlib

import numpy as np

PICTURE_WIDTH = 1000
FONT = "DejaVu-Sans"
POINT_SIZE = 14

# Dark blue through green and yellow to dark red
COLOUR_STOPS = [
    (0.00, (48, 18, 59)),
    (0.15, (70, 110, 230)),
    (0.35, (30, 210, 200)),
    (0.55, (160, 250, 60)),
    (0.75, (250, 180, 40)),
    (0.90, (230, 70, 20)),
    (1.00, (122, 4, 3)),
]
EMPTY = (40, 40, 40)


def colours(values):
    """RGB image of values from 0 to 1; NaN stays EMPTY."""
    positions = [stop[0] for stop in COLOUR_STOPS]
    image = np.zeros(values.shape + (3,), dtype=np.uint8)
    clipped = np.clip(np.nan_to_num(values), 0.0, 1.0)
    for channel in range(3):
        levels = [stop[1][channel] for stop in COLOUR_STOPS]
        image[..., channel] = np.interp(clipped, positions, levels).round().astype(np.uint8)
    image[np.isnan(values)] = EMPTY
    return image


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


class Canvas:
    """Map of the die, PICTURE_WIDTH pixels across, north up."""

    def __init__(self, die):
        self.die = die
        self.scale = PICTURE_WIDTH / (die[2] - die[0])
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.image = np.zeros((self.height, PICTURE_WIDTH, 3), dtype=np.uint8)

    def pixel(self, x, y):
        column = int(round((x - self.die[0]) * self.scale))
        row = int(round((self.die[3] - y) * self.scale))
        return min(max(column, 0), PICTURE_WIDTH - 1), min(max(row, 0), self.height - 1)

    def paint(self, grid_image, x_edges, y_edges):
        """Paint a grid whose row 0 is the southern one."""
        columns = np.clip(((np.arange(PICTURE_WIDTH) + 0.5) / self.scale + self.die[0]), x_edges[0], x_edges[-1])
        rows = np.clip((self.die[3] - (np.arange(self.height) + 0.5) / self.scale), y_edges[0], y_edges[-1])
        column_index = np.clip(np.searchsorted(x_edges, columns, side="right") - 1, 0, len(x_edges) - 2)
        row_index = np.clip(np.searchsorted(y_edges, rows, side="right") - 1, 0, len(y_edges) - 2)
        self.image[:, :] = grid_image[row_index][:, column_index]

    def outline(self, box, colour):
        left, bottom = self.pixel(box[0], box[1])
        right, top = self.pixel(box[2], box[3])
        self.image[top, left:right + 1] = colour
        self.image[bottom, left:right + 1] = colour
        self.image[top:bottom + 1, left] = colour
        self.image[top:bottom + 1, right] = colour


def colour_bar(path, width, height):
    ramp = np.linspace(0.0, 1.0, width)[np.newaxis, :].repeat(height, axis=0)
    write_png(path, colours(ramp))


def escape(text):
    """Text for the image command, which reads % as the start of an escape."""
    return text.replace("%", "%%")


def compose(image_cmd, map_path, bar_path, bar_width, ticks, caption, output, source):
    """Map, a colour bar with two lines of tick labels, and a caption."""
    bar_left = (PICTURE_WIDTH - bar_width) // 2
    marks = []
    labels = []
    for fraction, upper, lower in ticks:
        x = bar_left + int(round(fraction * (bar_width - 1)))
        offset = x - PICTURE_WIDTH // 2
        marks += ["-draw", f"line {x},22 {x},28"]
        labels += ["-annotate", f"{offset:+d}+30", escape(upper), "-annotate", f"{offset:+d}+48", escape(lower)]
    command = [
        image_cmd, "-background", "black",
        map_path,
        "(", "-size", f"{PICTURE_WIDTH}x72", "xc:black",
        bar_path, "-geometry", f"+{bar_left}+6", "-composite",
        "-stroke", "#dddddd", *marks, "-stroke", "none",
        "-fill", "#dddddd", "-font", FONT, "-pointsize", str(POINT_SIZE), "-gravity", "north", *labels, ")",
        "(", "-size", f"{PICTURE_WIDTH - 16}x", "-font", FONT, "-pointsize", str(POINT_SIZE),
        "-fill", "#dddddd", "-gravity", "west", f"caption:{escape(caption)}", "-splice", "8x0", ")",
        "-append", "-bordercolor", "black", "-border", "0x4",
        "-set", "comment", escape(f"Drawn by flow/heat_map.py from {source}"),
        "+dither", "-colors", "128", f"PNG8:{output}",
    ]
    subprocess.run(command, check=True)


# ------------------------------------------------------------------
# Supply drop
# ------------------------------------------------------------------

def read_def_outline(path, macro_masters):
    """Die box, macro boxes and placement blockages of a DEF, in um."""
    die = None
    units = None
    macros = []
    keepouts = []
    section = None
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("END "):
                if section == "blockages":
                    break
                section = None
            elif section == "components":
                match = component.match(line)
                if match and match.group(1) in macro_masters:
                    width, height = macro_masters[match.group(1)]
                    if match.group(4) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(match.group(2)), float(match.group(3))
                    macros.append([x, y, x + width * units, y + height * units])
            elif section == "blockages" and "PLACEMENT" in line:
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                keepouts.append(numbers[:4])
    if die is None or units is None:
        sys.exit(f"{path}: no DIEAREA or UNITS")
    return ([value / units for value in die],
            [[value / units for value in box] for box in macros],
            [[value / units for value in box] for box in keepouts])


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def analysis_supply(log_path, net):
    """Supply voltage that the drop analysis took for a net, from its report."""
    text = open(log_path).read()
    pattern = re.compile(r"Net\s*:\s*" + re.escape(net) + r"\s*\n(?:.*\n){0,3}?Supply voltage\s*:\s*(\S+)\s*V")
    match = pattern.search(text)
    if not match:
        sys.exit(f"{log_path}: no drop report for net {net}")
    return float(match.group(1))


def read_voltages(path):
    expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    xs, ys, volts = [], [], []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != expected:
            sys.exit(f"{path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, start=2):
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: cannot read {row}")
    if not volts:
        sys.exit(f"{path}: no voltages")
    return np.array(xs), np.array(ys), np.array(volts)


def drop_map(arguments):
    sizes = read_macro_sizes(arguments.lef)
    die, macros, keepouts = read_def_outline(arguments.def_file, sizes)
    supply = analysis_supply(arguments.log, arguments.net)
    analysis_voltage = analysis_supply(arguments.log, "VDD")
    with open(arguments.limits, "rb") as file:
        limit = tomllib.load(file)["limits"]["ir_drop_pct"]
    xs, ys, volts = read_voltages(arguments.csv)
    drops = np.abs(volts - supply)

    # Worst drop in each bin of the die
    bin_size = arguments.bin
    x_edges = np.arange(die[0], die[2] + bin_size, bin_size)
    y_edges = np.arange(die[1], die[3] + bin_size, bin_size)
    columns = np.clip(np.searchsorted(x_edges, xs, side="right") - 1, 0, len(x_edges) - 2)
    rows = np.clip(np.searchsorted(y_edges, ys, side="right") - 1, 0, len(y_edges) - 2)
    worst = np.full((len(y_edges) - 1, len(x_edges) - 1), np.nan)
    flat = np.full(worst.size, -1.0)
    np.maximum.at(flat, rows * worst.shape[1] + columns, drops)
    worst.flat[flat >= 0] = flat[flat >= 0]

    peak = drops.max()
    nominal = arguments.nominal
    step = 1e-3 if peak > 4e-3 else 0.5e-3
    full_scale = max(step, np.ceil(peak / step) * step)

    canvas = Canvas(die)
    canvas.paint(colours(worst / full_scale), x_edges, y_edges)
    for box in macros:
        canvas.outline(box, (255, 255, 255))
    for box in keepouts:
        canvas.outline(box, (255, 96, 96))
    canvas.outline(die, (160, 160, 160))

    stem = arguments.output.rsplit(".", 1)[0]
    write_png(stem + "_map.png", canvas.image)
    bar_width = 600
    colour_bar(stem + "_bar.png", bar_width, 16)
    ticks = []
    for index in range(5):
        value = full_scale * index / 4
        ticks.append((index / 4, f"{value * 1e3:.2f} mV", f"{100 * value / nominal:.2f} %"))
    worst_at = np.argmax(drops)
    caption = (f"Static drop on {arguments.net} of run {arguments.run}, from the flow's analysis at SS and full rate: "
               f"the worst cell pin in each {bin_size:g} um square, in mV and in % of {nominal:g} V. "
               f"Worst {peak * 1e3:.2f} mV ({100 * peak / nominal:.2f} %) at "
               f"({xs[worst_at]:.1f}, {ys[worst_at]:.1f}) um, against the limit of {limit:g} %. "
               f"Macros are outlined in white, the dot in each being its own supply node, and the PLL keep-out "
               f"in red. Estimate: the SRAM macros have "
               f"typical-only models and their powers are the specification's estimates.")
    # The analysis draws its currents at the supply it takes, so a higher
    # one gives a proportionally smaller drop
    if abs(analysis_voltage - nominal) > 1e-3:
        caption += (f" The analysis took the supply as {analysis_voltage:g} V, so its currents, and this "
                    f"drop, are about {100 * (1 - nominal / analysis_voltage):.0f} % lower than at {nominal:g} V.")
    compose(arguments.image_cmd, stem + "_map.png", stem + "_bar.png", bar_width, ticks, caption,
            arguments.output, f"the {arguments.net} drop analysis of run {arguments.run}")
    print(f"{arguments.net}: worst drop {peak * 1e3:.3f} mV ({100 * peak / nominal:.3f} % of {nominal} V), "
          f"analysis supply {supply} V, {len(drops)} pins")


# ------------------------------------------------------------------
# Routing congestion
# ------------------------------------------------------------------

def congestion_map(arguments):
    grid = json.load(open(arguments.grid))
    dbu = float(grid["dbu"])
    die = [value / dbu for value in grid["die"]]
    x_edges = np.append(np.array(grid["grid_x"], float), grid["die"][2]) / dbu
    y_edges = np.append(np.array(grid["grid_y"], float), grid["die"][3]) / dbu

    def cover(box):
        x0, y0, x1, y1 = [value / dbu for value in box]
        across = np.clip(np.minimum(x_edges[1:], x1) - np.maximum(x_edges[:-1], x0), 0, None) / np.diff(x_edges)
        up = np.clip(np.minimum(y_edges[1:], y1) - np.maximum(y_edges[:-1], y0), 0, None) / np.diff(y_edges)
        return np.outer(up, across)

    # A gcell that a macro or the keep-out covers for the most part has no
    # tracks on that layer, and the layer is left out there
    blocked = {}
    for blockage in grid["blockages"]:
        covered = cover(blockage["box"])
        blocked[blockage["layer"]] = np.maximum(blocked.get(blockage["layer"], 0.0), covered)

    used = 0.0
    offered = 0.0
    names = []
    for layer in grid["layers"]:
        capacity = np.array(layer["capacity"], float)
        usage = np.array(layer["usage"], float)
        if capacity.shape != (len(y_edges) - 1, len(x_edges) - 1):
            sys.exit(f"{arguments.grid}: layer {layer['name']} has a grid of {capacity.shape}")
        open_cells = blocked.get(layer["name"], np.zeros_like(capacity)) < 0.5
        used = used + np.where(open_cells, usage, 0.0)
        offered = offered + np.where(open_cells, capacity, 0.0)
        names.append(layer["name"])
    share = np.where(offered > 0, used / np.maximum(offered, 1e-9), np.nan)

    canvas = Canvas(die)
    canvas.paint(colours(share), x_edges, y_edges)
    for box in grid["macros"]:
        canvas.outline([value / dbu for value in box], (255, 255, 255))
    canvas.outline(die, (160, 160, 160))

    stem = arguments.output.rsplit(".", 1)[0]
    write_png(stem + "_map.png", canvas.image)
    bar_width = 600
    colour_bar(stem + "_bar.png", bar_width, 16)
    ticks = [(index / 4, f"{25 * index} %", "") for index in range(5)]
    hot = np.nan_to_num(share) >= arguments.hot
    layer_range = f"{names[0]} to {names[-1]}" if len(names) > 1 else names[0]
    caption = (f"Global-route congestion of run {arguments.run} (global_route stage): the share of each "
               f"gcell's tracks on {layer_range} that wires take or obstructions such as the supply straps block, "
               f"leaving out layers that a macro or the keep-out closes. "
               f"{100 * hot.mean():.1f} % of the gcells are at {100 * arguments.hot:g} % or more, "
               f"the highest at {100 * np.nanmax(share):.0f} %. Macros are outlined in white.")
    compose(arguments.image_cmd, stem + "_map.png", stem + "_bar.png", bar_width, ticks, caption,
            arguments.output, f"the global_route stage of run {arguments.run}")
    print(f"congestion: {share.size} gcells, highest {np.nanmax(share):.3f}, "
          f"{hot.sum()} at {arguments.hot} or more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--image-cmd", default="magick")
    commands = parser.add_subparsers(dest="command", required=True)

    drop = commands.add_parser("drop")
    drop.add_argument("--csv", required=True)
    drop.add_argument("--log", required=True)
    drop.add_argument("--net", required=True)
    drop.add_argument("--def", dest="def_file", required=True)
    drop.add_argument("--lef", nargs="+", required=True)
    drop.add_argument("--nominal", type=float, required=True)
    drop.add_argument("--limits", required=True, help="the specification's limits (TOML)")
    drop.add_argument("--bin", type=float, default=1.0)
    drop.add_argument("--run", required=True)
    drop.add_argument("--output", required=True)

    congestion = commands.add_parser("congestion")
    congestion.add_argument("--grid", required=True)
    congestion.add_argument("--hot", type=float, default=0.9)
    congestion.add_argument("--run", required=True)
    congestion.add_argument("--output", required=True)

    arguments = parser.parse_args()
    if arguments.command == "drop":
        drop_map(arguments)
    else:
        congestion_map(arguments)


if __name__ == "__main__":
    main()
