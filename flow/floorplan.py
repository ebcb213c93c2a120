#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan.py: outline, macro sites and pin regions
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

# ------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------

UTILIZATION  = 0.62
ASPECT       = 1.6
CELL_GROWTH  = 1.15
KEEPOUT_W    = 1 / 5
KEEPOUT_H    = 1 / 4

# ------------------------------------------------------------------
# Placement grid and margins (um)
# ------------------------------------------------------------------

SITE_W       = 0.054
ROW_H        = 0.270
CORE_MARGIN  = 2.16
SLICE_CHANNEL  = 6.0
BUFFER_CHANNEL = 12.0

MACROS = {
    "slice":  ("fakeregfile_128x64", 16),
    "walk":   ("fakeram_256x64", 2),
    "buffer": ("fakeram7_64x256", 4),
}


def fail(message):
    print(f"floorplan.py: {message}", file=sys.stderr)
    sys.exit(1)


def macro_size(lef_dir, master):
    path = os.path.join(lef_dir, f"{master}.lef")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not match:
        fail(f"no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def cell_area(report):
    try:
        text = open(report).read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    match = re.search(r"^standard_cell_area_um2\s+([\d.]+)\s*$", text, re.M)
    if not match:
        fail(f"no standard_cell_area_um2 line in {report}")
    return float(match.group(1))


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 4)


def snap_down(value, pitch):
    return round(math.floor(value / pitch + 1e-6) * pitch, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--area-report", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell-area", type=float,
                        help="frozen synthesized cell area in um2, in place of the report's")
    args = parser.parse_args()

    # Areas
    cells = args.cell_area if args.cell_area else cell_area(args.area_report)
    sizes = {role: macro_size(args.lef_dir, master) for role, (master, _) in MACROS.items()}
    macros = sum(w * h * MACROS[role][1] for role, (w, h) in sizes.items())
    core_area = (CELL_GROWTH * cells + macros) / (UTILIZATION * (1 - KEEPOUT_W * KEEPOUT_H))

    # Core and die
    core_h = snap(math.sqrt(core_area / ASPECT), ROW_H)
    core_w = snap(ASPECT * core_h, SITE_W)
    core_x = CORE_MARGIN
    core_y = CORE_MARGIN
    die_w = round(core_w + 2 * CORE_MARGIN, 4)
    die_h = round(core_h + 2 * CORE_MARGIN, 4)

    def at_x(fraction):
        return snap(core_x + fraction * core_w, SITE_W)

    def at_y(fraction):
        return snap(core_y + fraction * core_h, ROW_H)

    # PLL keep-out, from the die corner
    keepout = (0.0, 0.0, at_x(KEEPOUT_W), at_y(KEEPOUT_H))

    sites = {}

    # Line buffer and walk queue, west column
    buffer_w, buffer_h = sizes["buffer"]
    walk_w, walk_h = sizes["walk"]
    lower_y = at_y(KEEPOUT_H + 0.04)
    upper_y = snap(lower_y + buffer_h + 0.02 * core_h, ROW_H)
    west_walk_x = snap(core_x + buffer_w + BUFFER_CHANNEL, SITE_W)
    sites["buffer"] = [
        (core_x, lower_y, "MY"),
        (core_x, upper_y, "MY"),
        (snap_down(core_x + core_w - buffer_w, SITE_W), lower_y, "R0"),
        (snap_down(core_x + core_w - buffer_w, SITE_W), upper_y, "R0"),
    ]
    sites["walk"] = [
        (west_walk_x, lower_y, "MY"),
        (west_walk_x, upper_y, "MY"),
    ]
    if upper_y + buffer_h > core_y + core_h:
        fail("line-buffer column does not fit the core height")

    # Slice rows, pins toward the central strip
    slice_w, slice_h = sizes["slice"]
    zone_west = west_walk_x + walk_w + SLICE_CHANNEL
    zone_east = core_x + core_w - buffer_w - BUFFER_CHANNEL
    centre = (zone_west + zone_east) / 2
    strip = 0.12 * core_w
    step = slice_w + SLICE_CHANNEL
    if 8 * step + strip > zone_east - zone_west:
        fail("slice rows do not fit between the macro columns")
    row_b_top = core_y + 0.80 * core_h
    row_y = {
        "B": snap_down(row_b_top - slice_h, ROW_H),
        "A": snap_down(row_b_top - 2 * slice_h - 0.06 * core_h, ROW_H),
    }
    sites["slice"] = []
    for row in ("A", "B"):
        for column in range(8):
            if column < 4:
                right = centre - strip / 2 - SLICE_CHANNEL - (3 - column) * step
                x = snap_down(right - slice_w, SITE_W)
                orient = "MY"
            else:
                left = centre + strip / 2 + SLICE_CHANNEL + (column - 4) * step
                x = snap(left, SITE_W)
                orient = "R0"
            sites["slice"].append((x, row_y[row], orient))
    if row_y["A"] < keepout[3] + 2 * ROW_H:
        fail("slice row A reaches the keep-out")

    # Pin regions, along each edge in um
    clock_low = keepout[3] + 1.0
    regions = {
        "north": (at_x(0.20), at_x(0.80)),
        "south": (keepout[2] + 0.02 * core_w, die_w - 0.02 * core_w),
        "west":  (clock_low, clock_low + 0.03 * core_h),
        "east":  (0.25 * die_h, 0.75 * die_h),
    }

    # Clock mux at the keep-out corner
    mux = (keepout[2] + 1.0, keepout[3] + 1.0)

    used = CELL_GROWTH * cells + macros
    free = core_w * core_h - (keepout[2] - core_x) * (keepout[3] - core_y)
    lines = [
        "# " + "-" * 66,
        "# floorplan_geometry.tcl: written by flow/floorplan.py, do not edit",
        "# " + "-" * 66,
        "",
        f"set floorplan_cell_area    {cells:.1f}",
        f"set floorplan_macro_area   {macros:.1f}",
        f"set floorplan_planned_util {100 * used / free:.2f}",
        f"set die_box      {{0 0 {die_w} {die_h}}}",
        f"set core_box     {{{core_x} {core_y} {round(core_x + core_w, 4)} {round(core_y + core_h, 4)}}}",
        f"set keepout_box  {{{keepout[0]} {keepout[1]} {keepout[2]} {keepout[3]}}}",
        f"set mux_location {{{mux[0]:.3f} {mux[1]:.3f}}}",
    ]
    for role in ("slice", "walk", "buffer"):
        entries = " ".join(f"{{{x:.3f} {y:.3f} {o}}}" for x, y, o in sites[role])
        lines.append(f"set {role}_sites {{{entries}}}")
    for edge, (low, high) in regions.items():
        lines.append(f"set pins_{edge} {{{low:.3f} {high:.3f}}}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_w} x {core_h} um "
          f"({core_w * core_h:.0f} um2), die {die_w} x {die_h} um")


if __name__ == "__main__":
    main()
