#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_lef.py: two block abstracts compared shape by shape
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

# Antenna areas are the only kind allowed to differ. They are summed
# from the cell pins that each port's net reaches, so a new placement,
# buffering or netlist behind an unchanged pin changes them. Outline,
# pins, layers and obstructions are what the chip is built against and
# must stay exactly as they are.
ALLOWED_KINDS = ("antenna area",)
KINDS = ("header", "macro only in one file", "outline", "pin only in reference", "pin only in candidate",
         "pin attribute", "pin layer", "pin moved", "pin shape", "obstruction") + ALLOWED_KINDS


def cannot_run(message):
    print(f"compare_lef.py: {message}", file=sys.stderr)
    sys.exit(2)


def read_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.split()
    if not tokens:
        cannot_run(f"{path}: empty")
    return tokens


def canonical(word):
    if re.fullmatch(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", word):
        return repr(float(word))
    return word


class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.pins = {}
        self.obstructions = collections.Counter()


class Pin:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.antenna = {}
        self.ports = 0
        self.shapes = collections.Counter()


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = read_tokens(path)
        self.position = 0
        self.scale = 1000

    def fail(self, message):
        near = " ".join(self.tokens[max(self.position - 3, 0):self.position + 5])
        cannot_run(f"{self.path}: {message} near '{near}'")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    # Words of one statement, numbers written alike (273.8 and 273.800)
    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return tuple(words)
            if word.endswith(";"):
                return tuple(words + [canonical(word[:-1])])
            words.append(canonical(word))

    def expect_end(self, name):
        if self.next() != "END":
            self.fail("expected END")
        if name is not None and self.next() != name:
            self.fail(f"expected END {name}")

    def coordinate(self, word):
        try:
            return round(float(word) * self.scale)
        except ValueError:
            self.fail(f"'{word}' is not a number")

    # Shapes of one PORT or OBS, as (layer, kind, coordinates) in
    # database units, rectangles with their corners ordered
    def geometry(self):
        shapes = collections.Counter()
        layer = None
        width = 0
        while self.peek() != "END":
            words = self.statement(self.next())
            keyword = words[0]
            if keyword == "LAYER":
                layer = " ".join(words[1:])
            elif keyword == "WIDTH":
                width = self.coordinate(words[1])
            elif keyword in ("RECT", "POLYGON", "PATH"):
                values = [word for word in words[1:] if word not in ("ITERATE",)]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                points = [self.coordinate(value) for value in values]
                if layer is None:
                    self.fail(f"{keyword} before any LAYER")
                if keyword == "RECT":
                    if len(points) != 4:
                        self.fail("RECT without four coordinates")
                    x1, y1, x2, y2 = points
                    points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                elif keyword == "PATH":
                    points = [width] + points
                shapes[(layer, keyword, tuple(points))] += 1
            elif keyword == "VIA":
                values = list(words[3:] if words[1] == "MASK" else words[1:])
                shapes[(values[-1], "VIA", tuple(self.coordinate(value) for value in values[:2]))] += 1
            elif keyword == "CLASS":
                continue
            else:
                self.fail(f"unknown statement {keyword} in a PORT or OBS")
        self.expect_end(None)
        return shapes

    def pin(self, name):
        pin = Pin(name)
        model = None
        while self.peek() != "END":
            keyword = self.next()
            if keyword == "PORT":
                pin.ports += 1
                pin.shapes.update(self.geometry())
                continue
            words = self.statement(keyword)
            if keyword == "ANTENNAMODEL":
                model = words[1]
            elif keyword.startswith("ANTENNA"):
                layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
                try:
                    area = float(words[1])
                except (IndexError, ValueError):
                    self.fail(f"{keyword} without an area")
                pin.antenna[(model, keyword, layer)] = area
            else:
                pin.statements[keyword] = words[1:]
        self.expect_end(name)
        return pin

    def macro(self, name):
        macro = Macro(name)
        while self.peek() != "END":
            keyword = self.next()
            if keyword == "PIN":
                pin_name = self.next()
                if pin_name in macro.pins:
                    self.fail(f"pin {pin_name} given twice")
                macro.pins[pin_name] = self.pin(pin_name)
            elif keyword == "OBS":
                macro.obstructions.update(self.geometry())
            else:
                words = self.statement(keyword)
                key = keyword if keyword != "PROPERTY" else f"PROPERTY {words[1]}"
                macro.statements[key] = words[1:]
        self.expect_end(name)
        return macro

    def library(self):
        header = {}
        macros = {}
        while self.peek() is not None:
            keyword = self.next()
            if keyword == "END" and self.peek() == "LIBRARY":
                self.next()
                break
            if keyword == "MACRO":
                name = self.next()
                macros[name] = self.macro(name)
            elif keyword == "UNITS":
                units = []
                while self.peek() != "END":
                    units.append(self.statement(self.next()))
                self.expect_end("UNITS")
                header["UNITS"] = units
                for words in units:
                    if words[:2] == ("DATABASE", "MICRONS"):
                        self.scale = int(float(words[2]))
            elif keyword in ("LAYER", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "SPACING"):
                self.fail(f"a {keyword} section, which an abstract of one block does not hold")
            else:
                header[keyword] = self.statement(keyword)[1:]
        if self.peek() is not None:
            self.fail("text after END LIBRARY")
        if not macros:
            cannot_run(f"{self.path}: no MACRO")
        return header, macros


def micron(value, scale):
    return value / scale


def bounding_box(shapes):
    boxes = [points for (_, kind, points) in shapes if kind == "RECT"]
    boxes += [points[:2] * 2 for (_, kind, points) in shapes if kind == "VIA"]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def shape_list(counter):
    return sorted(counter.elements())


# Kind and move of a pin whose shapes differ. A move is one offset
# shared by every shape, with layers and sizes unchanged.
def classify_pin_shapes(reference, candidate, scale):
    old = shape_list(reference)
    new = shape_list(candidate)
    old_layers = sorted(layer for layer, _, _ in old)
    new_layers = sorted(layer for layer, _, _ in new)
    old_box = bounding_box(old)
    new_box = bounding_box(new)
    if old_box and new_box:
        dx = micron((new_box[0] + new_box[2] - old_box[0] - old_box[2]) / 2, scale)
        dy = micron((new_box[1] + new_box[3] - old_box[1] - old_box[3]) / 2, scale)
    else:
        dx = dy = 0.0
    layers = f"{','.join(sorted(set(old_layers)))} -> {','.join(sorted(set(new_layers)))}"
    if old_layers != new_layers:
        return "pin layer", dx, dy, layers

    def normal(shapes, offset):
        moved = []
        for layer, kind, points in shapes:
            if kind in ("RECT", "VIA", "POLYGON"):
                points = tuple(value - offset[index % 2] for index, value in enumerate(points))
            elif kind == "PATH":
                points = (points[0],) + tuple(value - offset[index % 2] for index, value in enumerate(points[1:]))
            moved.append((layer, kind, points))
        return sorted(moved)

    if old_box and new_box:
        offset = (new_box[0] - old_box[0], new_box[1] - old_box[1])
        if normal(new, offset) == old:
            return "pin moved", dx, dy, layers
    return "pin shape", dx, dy, layers


def compare(reference_path, candidate_path, top):
    reference_reader = Reader(reference_path)
    reference_header, reference_macros = reference_reader.library()
    candidate_reader = Reader(candidate_path)
    candidate_header, candidate_macros = candidate_reader.library()
    scale = reference_reader.scale
    if candidate_reader.scale != scale:
        cannot_run(f"database units differ: {scale} and {candidate_reader.scale} per micron")

    found = collections.defaultdict(list)

    # Header and outline statements
    for key in sorted(set(reference_header) | set(candidate_header)):
        if reference_header.get(key) != candidate_header.get(key):
            found["header"].append((key, reference_header.get(key), candidate_header.get(key)))
    for name in sorted(set(reference_macros) ^ set(candidate_macros)):
        found["macro only in one file"].append((name, "reference" if name in reference_macros else "candidate"))

    pin_counts = []
    for name in sorted(set(reference_macros) & set(candidate_macros)):
        old_macro = reference_macros[name]
        new_macro = candidate_macros[name]
        pin_counts.append((name, len(old_macro.pins), len(new_macro.pins)))
        for key in sorted(set(old_macro.statements) | set(new_macro.statements)):
            old = old_macro.statements.get(key)
            new = new_macro.statements.get(key)
            if old != new:
                found["outline"].append((f"{name} {key}", " ".join(old or ["none"]), " ".join(new or ["none"])))

        # Pins
        for pin_name in sorted(set(old_macro.pins) - set(new_macro.pins)):
            found["pin only in reference"].append((pin_name,))
        for pin_name in sorted(set(new_macro.pins) - set(old_macro.pins)):
            found["pin only in candidate"].append((pin_name,))
        for pin_name in sorted(set(old_macro.pins) & set(new_macro.pins)):
            old_pin = old_macro.pins[pin_name]
            new_pin = new_macro.pins[pin_name]
            for key in sorted(set(old_pin.statements) | set(new_pin.statements)):
                old = old_pin.statements.get(key)
                new = new_pin.statements.get(key)
                if old != new:
                    found["pin attribute"].append((pin_name, key, " ".join(old or ["none"]),
                                                   " ".join(new or ["none"])))
            if old_pin.ports != new_pin.ports:
                found["pin attribute"].append((pin_name, "PORT count", str(old_pin.ports), str(new_pin.ports)))
            if old_pin.shapes != new_pin.shapes:
                kind, dx, dy, layers = classify_pin_shapes(old_pin.shapes, new_pin.shapes, scale)
                found[kind].append((pin_name, layers, dx, dy))
            for key in sorted(set(old_pin.antenna) | set(new_pin.antenna), key=str):
                old = old_pin.antenna.get(key)
                new = new_pin.antenna.get(key)
                if old is None or new is None or abs(new - old) > 1e-9:
                    label = key[1] + (f" {key[2]}" if key[2] else "") + (f" ({key[0]})" if key[0] else "")
                    found["antenna area"].append((pin_name, label, old, new))

        # Obstructions, counted by layer
        removed = old_macro.obstructions - new_macro.obstructions
        added = new_macro.obstructions - old_macro.obstructions
        for layer in sorted({shape[0] for shape in removed} | {shape[0] for shape in added}):
            found["obstruction"].append((f"{name} {layer}",
                                         sum(count for shape, count in removed.items() if shape[0] == layer),
                                         sum(count for shape, count in added.items() if shape[0] == layer)))

    # Report
    print(f"LEF comparison\n  reference  {reference_path}\n  candidate  {candidate_path}")
    for name, old_count, new_count in pin_counts:
        print(f"  macro {name}: {old_count} pins in the reference, {new_count} in the candidate")
    print()
    print(f"{'Kind':<24} {'Count':>6}  Allowed")
    for kind in KINDS:
        print(f"{kind:<24} {len(found[kind]):>6}  {'yes' if kind in ALLOWED_KINDS else 'no'}")

    for kind in ("header", "outline", "pin attribute"):
        if found[kind]:
            print(f"\n{kind.capitalize()} differences")
            for row in found[kind][:top]:
                print("  " + " | ".join(str(value) for value in row))
    for kind in ("macro only in one file", "pin only in reference", "pin only in candidate"):
        if found[kind]:
            names = [row[0] for row in found[kind]]
            more = f" and {len(names) - top} more" if len(names) > top else ""
            print(f"\n{kind.capitalize()}: {', '.join(names[:top])}{more}")

    moves = [(kind, row) for kind in ("pin moved", "pin layer", "pin shape") for row in found[kind]]
    if moves:
        moves.sort(key=lambda item: -(item[1][2] ** 2 + item[1][3] ** 2))
        print(f"\nLargest pin moves (um, centre of the pin's shapes)")
        print(f"  {'Pin':<24} {'Kind':<10} {'Layers':<16} {'dx':>9} {'dy':>9} {'Distance':>9}")
        for kind, (pin_name, layers, dx, dy) in moves[:top]:
            print(f"  {pin_name:<24} {kind:<10} {layers:<16} {dx:>9.3f} {dy:>9.3f} {(dx * dx + dy * dy) ** 0.5:>9.3f}")
    if found["obstruction"]:
        print("\nObstruction shapes by layer (removed, added)")
        for where, removed_count, added_count in found["obstruction"][:top]:
            print(f"  {where:<24} {removed_count:>6} {added_count:>6}")
    if found["antenna area"]:
        rows = sorted(found["antenna area"], key=lambda row: -abs((row[3] or 0.0) - (row[2] or 0.0)))
        print("\nLargest antenna area moves (um2, none where a file gives no area)")
        print(f"  {'Pin':<24} {'Statement':<22} {'Old':>10} {'New':>10} {'Delta':>10}")
        for pin_name, label, old, new in rows[:top]:
            text = ["none" if area is None else f"{area:.4f}" for area in (old, new)]
            print(f"  {pin_name:<24} {label:<22} {text[0]:>10} {text[1]:>10} {(new or 0.0) - (old or 0.0):>+10.4f}")

    misses = sum(len(found[kind]) for kind in KINDS if kind not in ALLOWED_KINDS)
    allowed = sum(len(found[kind]) for kind in ALLOWED_KINDS)
    print()
    if misses:
        print(f"LEF: FAIL, {misses} difference{'s' if misses > 1 else ''} of kinds that must not differ")
        return 1
    if allowed:
        print(f"LEF: PASS, equal apart from {allowed} antenna area difference{'s' if allowed > 1 else ''}")
    else:
        print("LEF: PASS, equal")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="LEF of the released abstract")
    parser.add_argument("--candidate", required=True, help="LEF to compare with it")
    parser.add_argument("--top", type=int, default=10, help="rows listed of each kind")
    args = parser.parse_args()
    sys.exit(compare(args.reference, args.candidate, args.top))


if __name__ == "__main__":
    main()
