#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_abstract.py: LEF abstract against the GDS and the netlist
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

import klayout.db as db


def cannot_run(message):
    print(f"check_abstract.py: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")


# Outline and {pin: (direction, use, {(layer, rectangle)})} of the macro
def abstract(path, top):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}$", text, re.M | re.S)
    if not macro:
        cannot_run(f"{path}: no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN ([\d.-]+) ([\d.-]+) ;", body, re.M)
    if not size:
        cannot_run(f"{path}: no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                cannot_run(f"{path}: pin {name} has a {words[0]}, which this check does not read")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        cannot_run(f"{path}: no pins")
    return (float(size.group(1)), float(size.group(2))), origin, pins


# {pin: {(layer, rectangle)}} and {pin: [(layer, point)]} of the top cell
def layout_pins(path, technology):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    mapping = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)", line)
        if match:
            mapping[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if "DIEAREA" not in mapping.values():
        cannot_run(f"{technology}: no layer map with DIEAREA")

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        cannot_run(f"{path}: no single top cell")
    unit = layout.dbu
    shapes = collections.defaultdict(set)
    labels = collections.defaultdict(list)
    outline = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = mapping.get((info.layer, info.datatype), "")
        for shape in top.shapes(index).each():
            if name == "DIEAREA":
                outline.append(shape.bbox().to_dtype(unit))
            elif name.endswith(".PIN") and shape.property(1) is not None:
                box = shape.bbox().to_dtype(unit)
                shapes[str(shape.property(1))].add((name[:-4], tuple(round(value, 4) for value in
                                                   (box.left, box.bottom, box.right, box.top))))
            elif name.endswith(".LABEL") and shape.is_text():
                position = shape.text_trans.disp
                labels[shape.text_string].append((name[:-6], position.x * unit, position.y * unit))
    return top.name, outline, shapes, labels, unit


def netlist_ports(path, top):
    text = read_text(path)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        cannot_run(f"{path}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        cannot_run(f"{path}: no ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--top", default="lre_top")
    args = parser.parse_args()
    misses = []

    size, origin, pins = abstract(args.lef, args.top)
    cell, outline, shapes, labels, unit = layout_pins(args.gds, args.tech)
    tolerance = unit / 2

    # Outline
    if cell != args.top:
        misses.append(f"GDS top cell {cell}, not {args.top}")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        misses.append(f"LEF origin {origin.group(1)} {origin.group(2)}")
    if len(outline) != 1:
        misses.append(f"GDS has {len(outline)} die outlines")
    else:
        die = outline[0]
        if abs(die.left) > tolerance or abs(die.bottom) > tolerance \
           or abs(die.width() - size[0]) > tolerance or abs(die.height() - size[1]) > tolerance:
            misses.append(f"die {die} in the GDS, {size[0]} by {size[1]} in the LEF")
    print(f"die: LEF {size[0]:g} x {size[1]:g} um, GDS {outline[0].width():g} x {outline[0].height():g} um"
          if outline else f"die: LEF {size[0]:g} x {size[1]:g} um, none in the GDS")

    # Pin names, layers and shapes
    lef_names = set(pins)
    gds_names = set(shapes)
    for name in sorted(lef_names - gds_names)[:10]:
        misses.append(f"pin {name} only in the LEF")
    for name in sorted(gds_names - lef_names)[:10]:
        misses.append(f"pin {name} only in the GDS")
    differing = 0
    for name in sorted(lef_names & gds_names):
        lef_shapes = sorted(pins[name][2])
        gds_shapes = sorted(shapes[name])
        same = len(lef_shapes) == len(gds_shapes) and all(
            first[0] == second[0] and all(abs(a - b) <= tolerance for a, b in zip(first[1], second[1]))
            for first, second in zip(lef_shapes, gds_shapes))
        if not same:
            differing += 1
            if differing <= 10:
                misses.append(f"pin {name}: {lef_shapes[:2]} in the LEF, {gds_shapes[:2]} in the GDS")
        for layer, x, y in labels.get(name, []):
            if not any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for shape_layer, box in gds_shapes):
                misses.append(f"label {name} on {layer} lies outside its pin")
    if differing > 10:
        misses.append(f"{differing} pins differ in shape or layer")
    layers = collections.Counter(layer for name in lef_names for layer, _ in pins[name][2])
    print(f"pins: {len(lef_names)} in the LEF, {len(gds_names)} in the GDS, "
          f"{len(lef_names & gds_names) - differing} alike in layer and shape")
    print("LEF pin shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # Signal ports of the netlist
    ports = netlist_ports(args.netlist, args.top)
    signal_pins = {name: direction for name, (direction, use, _) in pins.items()
                   if use not in ("POWER", "GROUND")}
    for name in sorted(set(ports) ^ set(signal_pins))[:10]:
        misses.append(f"port {name} only in the {'netlist' if name in ports else 'LEF'}")
    for name in sorted(set(ports) & set(signal_pins)):
        if ports[name] != signal_pins[name].lower():
            misses.append(f"port {name} is {ports[name]} in the netlist, {signal_pins[name]} in the LEF")
    print(f"ports: {len(ports)} in the netlist, {len(signal_pins)} signal pins in the LEF")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"{args.lef}: {len(misses)} misses" if misses else f"{args.lef}: agrees with the GDS and the netlist")
    sys.exit(1 if misses else 0)


# A crash gives status 2, so that it never reads as a miss
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
