#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_layout.py: utilization, floorplan and scan targets of a DEF
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# ------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------

UTILIZATION_PCT = 62.0
KEEPOUT_W       = 1 / 5
KEEPOUT_H       = 1 / 4
KEEPOUT_LAYERS  = {"M1", "M2", "M3", "M4", "M5"}
SIGNAL_LAYERS   = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
MACRO_ORIENTS   = {"N": "R0", "FN": "MY"}
WEST_BAND_H     = 0.10

WEST_PORTS = {"clk_pll_a", "clk_pll_b", "hclk", "scan_clk", "clk_rst_n",
              "core_rst_n", "rate_sel", "core_clk_out"}
EAST_PORTS = re.compile(r"^(ahb_.*|hresetn|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")

SCAN_FLOP   = re.compile(r"^SDFH")
PLAIN_FLOP  = re.compile(r"^(DFFHQN|DFFHQ|DFFLQ)")
LOCKUP      = re.compile(r"^DLL")
FILL_CELL   = re.compile(r"^(FILLER|DECAP)")
REPEATER    = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_CELL  = re.compile(r"^(BUF|HB|INV|CKINV)")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# LEF: sizes and pin directions of the masters
# ------------------------------------------------------------------

def read_lefs(lef_dir):
    masters = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise CheckError(f"no LEF files in {lef_dir}")
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "block": False, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].replace("\\", "").split()


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design = {"scale": scale, "die": tuple(int(v) / scale for v in die.groups())}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    if not rows:
        raise CheckError(f"{path}: no rows")
    design["rows"] = rows

    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise CheckError(f"{path}: no {name} section")

    components = {}
    for words in statements(parts["COMPONENTS"]):
        name, master = words[0], words[1]
        placed = None
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                at = words.index(key)
                placed = (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])
        components[name] = {"master": master, "placed": placed}
    design["components"] = components

    pins = {}
    for words in statements(parts["PINS"]):
        name = words[0]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        placed = None
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                placed = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins[name] = {"layer": layer, "placed": placed, "use": use}
    design["pins"] = pins

    nets = {}
    wiring = []
    for words in statements(parts["NETS"]):
        name = words[0]
        members = []
        at = 1
        while at + 3 < len(words) + 1 and at < len(words) and words[at] == "(":
            members.append((words[at + 1], words[at + 2]))
            at += 4
        nets[name] = members
        wiring.extend(route_segments(words, scale))
    design["nets"] = nets
    design["net_layers"] = {layer for layer, _ in wiring}
    design["wiring"] = wiring

    design["special"] = parts.get("SPECIALNETS", "")
    design["blockages"] = parts.get("BLOCKAGES", "")
    design["vias"] = via_layers(parts.get("VIAS", ""))
    return design


def route_segments(words, scale):
    """Layer and box of each wire of a net, vias as points on both layers."""
    segments = []
    layer = None
    points = []

    def close():
        if layer and points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            segments.append((layer, (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)))

    at = 0
    while at < len(words):
        word = words[at]
        # A patch is a box relative to the point before it, on the same layer
        if word == "RECT" and layer and points and at + 5 < len(words) and words[at + 1] == "(":
            x, y = points[-1]
            dx1, dy1, dx2, dy2 = (int(v) for v in words[at + 2:at + 6])
            segments.append((layer, ((x + dx1) / scale, (y + dy1) / scale, (x + dx2) / scale, (y + dy2) / scale)))
            at = words.index(")", at) + 1
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words) and re.match(r"^M\d+$", words[at + 1]):
            close()
            layer = words[at + 1]
            points = []
            at += 2
            continue
        if word == "(" and layer and at + 2 < len(words):
            last = points[-1] if points else (0, 0)
            x = last[0] if words[at + 1] == "*" else int(words[at + 1])
            y = last[1] if words[at + 2] == "*" else int(words[at + 2])
            points.append((x, y))
            at = words.index(")", at) + 1
            continue
        if word in ("+", ";"):
            close()
            layer = None
            points = []
        at += 1
    close()
    return segments


def via_layers(body):
    layers = {}
    for words in statements(body):
        layers[words[0]] = set(w for w in words if re.match(r"^M\d+$", w))
    return layers


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def core_box(design):
    rows = design["rows"]
    height = 0.27
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def component_box(component, masters):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF size for master {component['master']}")
    x, y, orient = component["placed"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def special_shapes(design):
    scale = design["scale"]
    shapes = []
    for statement in design["special"].split(";"):
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) [-\d]* ?\) "
                                 r"\( (\S+) (\S+) [-\d]* ?\)", statement):
            layer, width, x1, y1, x2, y2 = match.groups()
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            shapes.append((layer, tuple(v / scale for v in box)))
        for match in re.finditer(r"\( (-?\d+) (-?\d+) \) (\w+)", statement):
            x, y, via = match.groups()
            layers = design["vias"].get(via)
            if layers is None:
                digits = re.findall(r"\d", via)
                layers = {f"M{d}" for d in digits[:2]}
            for layer in layers:
                shapes.append((layer, (int(x) / scale, int(y) / scale, int(x) / scale, int(y) / scale)))
    return shapes


def blockage_boxes(design):
    scale = design["scale"]
    found = []
    for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             design["blockages"]):
        kind = match.group(2) or "PLACEMENT"
        box = tuple(int(v) / scale for v in match.groups()[2:])
        found.append((kind, box))
    return found


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        for net, members in design["nets"].items():
            self.loads[net] = []
            for comp, pin in members:
                self.pin_net[(comp, pin)] = net
                if comp == "PIN":
                    self.loads[net].append((comp, pin))
                    continue
                direction = self.direction(comp, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (comp, pin)
                else:
                    self.loads[net].append((comp, pin))

    def master(self, comp):
        return self.components[comp]["master"]

    def direction(self, comp, pin):
        master = self.masters.get(self.master(comp))
        if master is None or pin not in master["pins"]:
            raise CheckError(f"no direction for {self.master(comp)}/{pin}")
        return master["pins"][pin]

    def scan_hops(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, pin in self.loads.get(net, []):
                if comp == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = self.master(comp)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", comp))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", comp))
                elif REPEATER.match(master):
                    output = self.pin_net.get((comp, "Y"))
                    if output:
                        pending.append(output)
        return found

    def clock_root(self, comp):
        net = self.pin_net.get((comp, "CLK"))
        for _ in range(64):
            if net is None:
                return "unconnected"
            driver = self.driver.get(net)
            if driver is None:
                return f"net {net}"
            inst, pin = driver
            if not CLOCK_CELL.match(self.master(inst)):
                return f"{inst}/{pin}"
            net = self.pin_net.get((inst, "A"))
        raise CheckError(f"clock of {comp} deeper than 64 cells")


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--scan-settings", required=True)
    parser.add_argument("--flow-settings", required=True)
    parser.add_argument("--util-tolerance", type=float, default=1.0,
                        help="points above the routed target allowed, and below it with --routed")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed: utilization must land on the target")
    args = parser.parse_args()

    failures = []

    def check(ok, message):
        print(f"{'pass' if ok else 'FAIL'}  {message}")
        if not ok:
            failures.append(message)

    masters = read_lefs(args.lef_dir)
    design = read_def(args.def_file)
    components = design["components"]
    unplaced = [n for n, c in components.items() if c["placed"] is None]
    check(not unplaced, f"every component placed ({len(unplaced)} unplaced)")
    if unplaced:
        raise CheckError("placement incomplete")

    # Outline and keep-out
    die = design["die"]
    core = core_box(design)
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    target = (die[0], die[1], core[0] + KEEPOUT_W * core_w, core[1] + KEEPOUT_H * core_h)
    print(f"info  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_w:.3f} x {core_h:.3f} um, "
          f"aspect {core_w / core_h:.3f}")

    # Keep-out: the placement blockage at the die corner, a fifth of the
    # core width by a quarter of its height within one site and one row
    blockages = blockage_boxes(design)
    corner = [box for kind, box in blockages
              if kind == "PLACEMENT" and abs(box[0] - die[0]) < 0.01 and abs(box[1] - die[1]) < 0.01]
    check(len(corner) == 1, f"one placement blockage at the southwest die corner ({len(corner)} found)")
    if len(corner) != 1:
        raise CheckError("no keep-out to check against")
    keepout = corner[0]
    check(abs(keepout[2] - target[2]) <= 0.054 and abs(keepout[3] - target[3]) <= 0.27,
          f"keep-out {keepout[2]:.3f} x {keepout[3]:.3f} um against {target[2]:.3f} x {target[3]:.3f} um")
    keepout_core = (keepout[2] - core[0]) * (keepout[3] - core[1])

    # Utilization: standard cells and macros over the core less the keep-out
    cell_area = 0.0
    macro_area = 0.0
    counts = {"cells": 0, "macros": 0}
    fill_count = 0
    for name, component in components.items():
        if FILL_CELL.match(component["master"]):
            fill_count += 1
            continue
        box = component_box(component, masters)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if masters[component["master"]]["block"]:
            macro_area += area
            counts["macros"] += 1
        else:
            cell_area += area
            counts["cells"] += 1
    utilization = 100 * (cell_area + macro_area) / (core_w * core_h - keepout_core)
    print(f"info  cells {counts['cells']} ({cell_area:.1f} um2), macros {counts['macros']} ({macro_area:.1f} um2), "
          f"{fill_count} fill cells left out")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    check(utilization <= UTILIZATION_PCT + args.util_tolerance,
          f"utilization {utilization:.2f}% within {UTILIZATION_PCT}% + {args.util_tolerance} points")
    if args.routed:
        check(utilization >= UTILIZATION_PCT - args.util_tolerance,
              f"routed utilization {utilization:.2f}% within {UTILIZATION_PCT}% - {args.util_tolerance} points")

    # Keep-out: routing blockages, no cells, no wiring below M6
    slack = 0.001
    for layer in sorted(KEEPOUT_LAYERS):
        check(any(kind == layer and covers(box, keepout, slack) for kind, box in blockages),
              f"routing blockage on {layer} covers the keep-out")
    inside = [n for n, c in components.items() if overlaps(component_box(c, masters), keepout)]
    check(not inside, f"no cell in the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
    low_shapes = [(layer, box) for layer, box in special_shapes(design)
                  if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
    check(not low_shapes, f"no supply wiring below M6 over the keep-out ({len(low_shapes)} shapes)")
    inner = (keepout[0] + slack, keepout[1] + slack, keepout[2] - slack, keepout[3] - slack)
    low_wires = [(layer, box) for layer, box in design["wiring"] if layer in KEEPOUT_LAYERS and overlaps(box, inner)]
    if args.routed:
        check(design["wiring"], f"signal wiring present in the routed DEF ({len(design['wiring'])} pieces)")
    check(not low_wires, f"no signal wiring below M6 over the keep-out ({len(low_wires)} pieces"
          f"{': ' + low_wires[0][0] if low_wires else ''})")

    # Macros
    macro_names = [n for n, c in components.items() if masters[c["master"]]["block"]]
    bad = [n for n in macro_names if components[n]["placed"][2] not in MACRO_ORIENTS]
    check(len(macro_names) == 22, f"22 macros placed ({len(macro_names)} found)")
    check(not bad, f"macros R0 or MY only ({len(bad)} otherwise{': ' + bad[0] if bad else ''})")
    for name in macro_names:
        if overlaps(component_box(components[name], masters), keepout):
            check(False, f"macro {name} clear of the keep-out")

    # Pins: edges and layers
    margin = 0.5
    wrong_side = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["placed"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        x, y = pin["placed"]
        edge = ("west" if x <= die[0] + margin else "east" if x >= die[2] - margin else
                "south" if y <= die[1] + margin else "north" if y >= die[3] - margin else "inside")
        if name.startswith("fg_"):
            expected = edge == "north"
        elif name.startswith("mem_"):
            expected = edge == "south" and x >= keepout[2]
        elif name in WEST_PORTS:
            expected = edge == "west" and keepout[3] <= y <= keepout[3] + WEST_BAND_H * core_h
        elif EAST_PORTS.match(name):
            expected = edge == "east"
        else:
            expected = False
        if not expected:
            wrong_side.append(f"{name} on {edge} at ({x:.2f}, {y:.2f})")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong_layer.append(f"{name} on {pin['layer']}")
    check(not wrong_side, f"pins on their edges ({len(wrong_side)} otherwise"
          f"{': ' + wrong_side[0] if wrong_side else ''})")
    check(not wrong_layer, f"signal pins on M1 to M7 ({len(wrong_layer)} otherwise"
          f"{': ' + wrong_layer[0] if wrong_layer else ''})")

    # Routing layers: the flow's settings and any wiring in the DEF
    try:
        settings = open(args.flow_settings).read()
    except OSError as error:
        raise CheckError(f"cannot read {args.flow_settings}: {error}")
    layer_setting = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", settings)
    check(layer_setting is not None and int(layer_setting.group(2)) <= 7 and int(layer_setting.group(1)) >= 1,
          f"signal routing layers set to M1 to M7 at most "
          f"({layer_setting.group(0) if layer_setting else 'no set_routing_layers -signal line'})")
    extra = design["net_layers"] - SIGNAL_LAYERS
    check(not extra, f"signal wiring on M1 to M7 only ({', '.join(sorted(extra)) or 'none above'})")

    # Scan chains
    try:
        scan_text = open(args.scan_settings).read()
    except OSError as error:
        raise CheckError(f"cannot read {args.scan_settings}: {error}")
    chain_setting = re.search(r"^set scan_chains\s+(\d+)", scan_text, re.M)
    excluded_block = re.search(r"^set scan_excluded \{(.*?)^\}", scan_text, re.M | re.S)
    if not chain_setting or not excluded_block:
        raise CheckError(f"{args.scan_settings}: no scan_chains or scan_excluded setting")
    expected_chains = int(chain_setting.group(1))
    excluded = [re.compile(p) for p in re.findall(r"\{(.*?)\}\s*$", excluded_block.group(1), re.M)]
    print(f"info  {len(excluded)} patterns of flops kept off the chains")

    netlist = Netlist(design, masters)
    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain_flops = [n for n, c in components.items() if PLAIN_FLOP.match(c["master"])]
    stray_plain = [n for n in plain_flops if not any(p.search(n) for p in excluded)]
    stray_scan = [n for n in scan_flops if any(p.search(n) for p in excluded)]
    check(not stray_plain, f"every flop outside the excluded groups is a scan flop ({len(stray_plain)} plain"
          f"{': ' + stray_plain[0] if stray_plain else ''})")
    check(not stray_scan, f"no synchronizer, reset or clock-mux flop is a scan flop ({len(stray_scan)} found"
          f"{': ' + stray_scan[0] if stray_scan else ''})")

    ports = sorted((p for p in design["pins"] if re.match(r"^scan_in\[\d+\]$", p)),
                   key=lambda p: int(re.search(r"\d+", p).group()))
    on_chain = set()
    chains = []
    for port in ports:
        index = int(re.search(r"\d+", port).group())
        net = netlist.pin_net.get(("PIN", port))
        length = 0
        lockups = 0
        crossings = 0
        previous_root = None
        end = None
        problem = None
        while net is not None:
            hops = netlist.scan_hops(net)
            if len(hops) != 1:
                problem = f"{len(hops)} scan loads on net {net}"
                break
            kind, target = hops[0]
            if kind == "port":
                end = target
                break
            if kind == "lockup":
                lockups += 1
                previous_root = None
                net = netlist.pin_net.get((target, "Q"))
                continue
            if target in on_chain:
                problem = f"{target} reached twice"
                break
            on_chain.add(target)
            length += 1
            root = netlist.clock_root(target)
            if previous_root is not None and root != previous_root:
                crossings += 1
            previous_root = root
            net = netlist.pin_net.get((target, "QN"))
        if problem is None and end != f"scan_out[{index}]":
            problem = f"ends at {end or 'nothing'}"
        chains.append((port, length, lockups, crossings, problem))
        print(f"info  chain {index:2d}: {length} flops, {lockups} lockup latches"
              f"{', ' + problem if problem else ''}")

    lengths = [c[1] for c in chains]
    check(len(chains) == expected_chains, f"{expected_chains} scan chains ({len(chains)} scan inputs)")
    check(all(c[4] is None for c in chains), "every chain runs from its scan_in to its scan_out")
    check(on_chain == scan_flops, f"every scan flop on one chain ({len(scan_flops - on_chain)} left off)")
    check(all(c[3] == 0 for c in chains), "no chain changes clock tree without a lockup latch "
          f"({sum(c[3] for c in chains)} crossings)")
    if lengths:
        print(f"info  chain lengths {min(lengths)} to {max(lengths)}")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  {error}")
        print("check could not run")
        sys.exit(1)
