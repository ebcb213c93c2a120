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
KEEPOUT_W    = 1 / 5
KEEPOUT_H    = 1 / 4

# ------------------------------------------------------------------
# Growth from the synthesized netlist to the routed design
# ------------------------------------------------------------------

# The scan swap is counted exactly from the netlist's flops. Everything
# added after it is an allowance on the scan netlist: taps, port buffers
# and placement repair, the clock tree with its trunk and macro buffers,
# hold buffers (the macro inputs need 50 ps of hold at every corner) and
# repair after routing. The value is the growth that the last routed run
# measured (cell area over the synthesized area with scan flops), so
# that the routed design lands at the target.
GROWTH_AFTER_SCAN = 0.058

# ------------------------------------------------------------------
# Placement grid and margins (um)
# ------------------------------------------------------------------

SITE_W         = 0.054
ROW_H          = 0.270
CORE_MARGIN    = 2.16

# The macros' signal pins lie on M4 at 0.048 um steps from their origin,
# and the router reaches a pin only along an M4 track (0.012 + 0.048 k).
# A macro's lower edge therefore stands on a multiple of 2.16 um, which
# is a whole number of both track steps and rows.
MACRO_GRID_Y   = 2.16

# The regfile's pins stand on every M4 track, 0.024 um from the ends of
# its M4 supply rails. A via dropped from an M5 track that crosses a pin
# overhangs the pin toward the rails and breaks their spacing, and the
# router leaves hundreds of such markers. Each macro is therefore moved
# sideways so that an M5 track runs just outside its pin edge: the via
# there lands on the pin from outside, and the next track lies beyond
# the pin's inner end.
M5_PITCH       = 0.048
M5_OFFSET      = 0.012
PIN_TRACK_GAP  = 0.006

# The two ways of a slice face each other across one channel that holds
# the slice's tag compare and way select, so both read words arrive
# there. Slices stand back to back with a gap for the macro grid halos.
SLICE_CHANNEL  = 12.0
SLICE_GAP      = 2.16
BUFFER_CHANNEL = 12.0
MIN_STRIP      = 0.08

MACROS = {
    "slice":  ("fakeregfile_128x64", 16),
    "walk":   ("fakeram_256x64", 2),
    "buffer": ("fakeram7_64x256", 4),
}
SLICES      = 8
SLICES_ROW  = 4


def fail(message):
    print(f"floorplan.py: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(path, wanted):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    sizes = {}
    for name in wanted:
        match = re.search(rf"^MACRO {re.escape(name)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;",
                          text, re.M | re.S)
        if not match:
            fail(f"no SIZE of {name} in {path}")
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def macro_size(lef_dir, master):
    return lef_sizes(os.path.join(lef_dir, f"{master}.lef"), [master])[master]


def pins_on_west_edge(lef_dir, master):
    """Every signal pin of the macro must start at its west edge (R0)."""
    path = os.path.join(lef_dir, f"{master}.lef")
    text = open(path).read()
    starts = set()
    for pin, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        starts.update(float(x) for x in re.findall(r"RECT\s+(-?[\d.]+)\s", body))
    if starts != {0.0}:
        fail(f"{master}: signal pins do not all start at the west edge ({sorted(starts)[:4]})")


def on_pin_track(x, width, orient, inward):
    """Moves a macro by less than one M5 pitch, toward the die centre
    (inward +1 or -1), until an M5 track runs PIN_TRACK_GAP outside its
    pin edge."""
    edge = x if orient == "R0" else x + width
    track = edge - PIN_TRACK_GAP if orient == "R0" else edge + PIN_TRACK_GAP
    nm = round((track - M5_OFFSET) * 1000) % round(M5_PITCH * 1000)
    step = -nm if inward < 0 else (round(M5_PITCH * 1000) - nm) % round(M5_PITCH * 1000)
    return round(x + step / 1000, 4)


def read_area_report(report):
    try:
        text = open(report).read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    match = re.search(r"^standard_cell_area_um2\s+([\d.]+)\s*$", text, re.M)
    if not match:
        fail(f"no standard_cell_area_um2 line in {report}")
    swaps = [(plain, scan, int(count)) for plain, scan, count in
             re.findall(r"^scan_swap\s+(\S+)\s+(\S+)\s+(\d+)\s*$", text, re.M)]
    if not swaps:
        fail(f"no scan_swap lines in {report}")
    return float(match.group(1)), swaps


def scan_growth(lef_dir, swaps):
    added = 0.0
    for plain, scan, count in swaps:
        flavor = re.search(r"_ASAP7_75t_(\w+)$", plain).group(1)
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
        sizes = lef_sizes(path, [plain, scan])
        added += count * (sizes[scan][0] * sizes[scan][1] - sizes[plain][0] * sizes[plain][1])
    return added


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
    reported, swaps = read_area_report(args.area_report)
    cells = args.cell_area if args.cell_area else reported
    scan = scan_growth(args.lef_dir, swaps)
    routed_cells = (cells + scan) * (1 + GROWTH_AFTER_SCAN)
    sizes = {role: macro_size(args.lef_dir, master) for role, (master, _) in MACROS.items()}
    macros = sum(w * h * MACROS[role][1] for role, (w, h) in sizes.items())
    core_area = (routed_cells + macros) / (UTILIZATION * (1 - KEEPOUT_W * KEEPOUT_H))

    # Core and die
    core_h = snap(math.sqrt(core_area / ASPECT), ROW_H)
    core_w = snap(ASPECT * core_h, SITE_W)
    core_x = CORE_MARGIN
    core_y = CORE_MARGIN
    core_right = round(core_x + core_w, 4)
    die_w = round(core_w + 2 * CORE_MARGIN, 4)
    die_h = round(core_h + 2 * CORE_MARGIN, 4)

    def at_x(fraction):
        return snap(core_x + fraction * core_w, SITE_W)

    def at_y(fraction):
        return snap(core_y + fraction * core_h, ROW_H)

    # PLL keep-out, from the die corner
    keepout = (0.0, 0.0, at_x(KEEPOUT_W), at_y(KEEPOUT_H))

    sites = {}

    # Line buffer and walk queue, pin edges toward the interior
    buffer_w, buffer_h = sizes["buffer"]
    walk_w, walk_h = sizes["walk"]
    lower_y = snap(core_y + (KEEPOUT_H + 0.04) * core_h, MACRO_GRID_Y)
    upper_y = snap(lower_y + buffer_h + 0.02 * core_h, MACRO_GRID_Y)
    west_walk_x = snap(core_x + buffer_w + BUFFER_CHANNEL, SITE_W)
    east_buffer_x = snap_down(core_right - buffer_w, SITE_W)
    sites["buffer"] = [
        (core_x, lower_y, "MY"),
        (core_x, upper_y, "MY"),
        (east_buffer_x, lower_y, "R0"),
        (east_buffer_x, upper_y, "R0"),
    ]
    sites["walk"] = [
        (west_walk_x, lower_y, "MY"),
        (west_walk_x, upper_y, "MY"),
    ]
    if upper_y + buffer_h > core_y + core_h:
        fail("line-buffer column does not fit the core height")

    # Slice rows: in each slice way 0 (MY) and way 1 (R0) face each
    # other across the slice channel, and a central strip is left in
    # each row for the foreground buses
    slice_w, slice_h = sizes["slice"]
    pair_w = 2 * slice_w + SLICE_CHANNEL
    zone_west = west_walk_x + walk_w + BUFFER_CHANNEL
    zone_east = east_buffer_x - BUFFER_CHANNEL
    half = SLICES_ROW // 2
    strip = (zone_east - zone_west) - SLICES_ROW * pair_w - 2 * (half - 1) * SLICE_GAP
    if strip < MIN_STRIP * core_w:
        fail(f"slice rows leave a central strip of {strip:.1f} um, under {MIN_STRIP:.0%} of the width")
    row_b_top = core_y + 0.80 * core_h
    row_y = {
        "B": snap_down(row_b_top - slice_h, MACRO_GRID_Y),
        "A": snap_down(row_b_top - 2 * slice_h - 0.06 * core_h, MACRO_GRID_Y),
    }
    if row_y["A"] < keepout[3] + 2 * ROW_H:
        fail("slice row A reaches the keep-out")

    # Sites in slice order, way 0 then way 1: row A holds slices 0 to 3
    sites["slice"] = []
    centre = (zone_west + zone_east) / 2
    for slice_index in range(SLICES):
        row = "A" if slice_index < SLICES_ROW else "B"
        column = slice_index % SLICES_ROW
        if column < half:
            left = centre - strip / 2 - (half - column) * pair_w - (half - 1 - column) * SLICE_GAP
        else:
            left = centre + strip / 2 + (column - half) * (pair_w + SLICE_GAP)
        left = snap(left, SITE_W)
        sites["slice"].append((left, row_y[row], "MY"))
        sites["slice"].append((snap(left + slice_w + SLICE_CHANNEL, SITE_W), row_y[row], "R0"))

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

    free = core_w * core_h - (keepout[2] - core_x) * (keepout[3] - core_y)
    lines = [
        "# " + "-" * 66,
        "# floorplan_geometry.tcl: written by flow/floorplan.py, do not edit",
        "# " + "-" * 66,
        "",
        f"set floorplan_cell_area    {cells:.1f}",
        f"set floorplan_scan_area    {scan:.1f}",
        f"set floorplan_routed_cells {routed_cells:.1f}",
        f"set floorplan_macro_area   {macros:.1f}",
        f"set floorplan_planned_util {100 * (routed_cells + macros) / free:.2f}",
        f"set die_box      {{0 0 {die_w} {die_h}}}",
        f"set core_box     {{{core_x} {core_y} {core_right} {round(core_y + core_h, 4)}}}",
        f"set keepout_box  {{{keepout[0]} {keepout[1]} {keepout[2]} {keepout[3]}}}",
        f"set mux_location {{{mux[0]:.3f} {mux[1]:.3f}}}",
        f"set slice_strip  {{{centre - strip / 2:.3f} {centre + strip / 2:.3f}}}",
    ]
    # Pin edges just inside an M5 track
    for role, (master, _) in MACROS.items():
        pins_on_west_edge(args.lef_dir, master)
        width = sizes[role][0]
        sites[role] = [(on_pin_track(x, width, orient, 1 if x < centre else -1), y, orient)
                       for x, y, orient in sites[role]]

    for role in ("slice", "walk", "buffer"):
        entries = " ".join(f"{{{x:.3f} {y:.3f} {o}}}" for x, y, o in sites[role])
        lines.append(f"set {role}_sites {{{entries}}}")
    for edge, (low, high) in regions.items():
        lines.append(f"set pins_{edge} {{{low:.3f} {high:.3f}}}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"cells {cells:.0f} um2, scan swap {scan:.0f} um2, routed cells {routed_cells:.0f} um2, "
          f"macros {macros:.0f} um2, core {core_w} x {core_h} um ({core_w * core_h:.0f} um2), "
          f"die {die_w} x {die_h} um, central strip {strip:.1f} um")


if __name__ == "__main__":
    main()
