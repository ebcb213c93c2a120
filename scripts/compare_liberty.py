#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_liberty.py: timing arcs of two block models compared
# ------------------------------------------------------------------

import argparse
import itertools
import re
import sys

TOKEN = re.compile(r'(\s+|\\\r?\n|/\*.*?\*/|//[^\n]*)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\/]+|/)|(.)',
                   re.S)
SLEW_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOAD_VARIABLES = ("total_output_net_capacitance",)
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}


class NoVerdict(Exception):
    pass


class Group:
    __slots__ = ("kind", "arguments", "attributes", "groups")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def unquote(word):
    if word.startswith('"'):
        return re.sub(r"\\\r?\n", "", word[1:-1])
    return word


def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NoVerdict(f"cannot read {path}: {error}")
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(5) is not None:
            raise NoVerdict(f"{path}, line {text.count(chr(10), 0, match.start()) + 1}: "
                            f"unexpected character '{match.group(5)}'")
        if match.group(1) is None:
            tokens.append((match.group(2) or match.group(3) or match.group(4), match.start()))
    if not tokens:
        raise NoVerdict(f"{path}: empty")
    position = 0

    def fail(message):
        offset = tokens[min(position, len(tokens) - 1)][1]
        raise NoVerdict(f"{path}, line {text.count(chr(10), 0, offset) + 1}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        position += 1
        return tokens[position - 1][0]

    # Statements up to the closing brace: simple attributes (name :
    # value ;), complex attributes (name (list) ;) and groups
    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if not re.fullmatch(r"[\w.\[\]]+", name):
                fail(f"unexpected '{name}'")
            mark = take()
            if mark == ":":
                words = []
                while (word := take()) != ";":
                    if word in "{}":
                        fail(f"attribute {name} without ';'")
                    words.append(unquote(word))
                group.attributes[name] = " ".join(words)
            elif mark == "(":
                arguments = []
                while (word := take()) != ")":
                    if word != ",":
                        arguments.append(unquote(word))
                after = take()
                if after == "{":
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes[name] = arguments
                else:
                    fail(f"'{after}' after {name}(...)")
            else:
                fail(f"'{mark}' after {name}")

    if take() != "library" or take() != "(":
        fail("no library group")
    arguments = []
    while (word := take()) != ")":
        arguments.append(unquote(word))
    if take() != "{":
        fail("no library body")
    library = Group("library", arguments)
    body(library)
    if position != len(tokens):
        fail("text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value]
    except ValueError:
        raise NoVerdict(f"{where}: unread numbers '{text[:40]}'")


class Table:
    def __init__(self, group, templates, where):
        template = group.arguments[0] if group.arguments else "scalar"
        if template == "scalar":
            variables, indices = [], []
        elif template in templates:
            variables, indices = templates[template]
        else:
            raise NoVerdict(f"{where}: no template {template}")
        indices = [indices[number] if number < len(indices) else None for number in range(len(variables))]
        for number in range(len(variables)):
            own = group.attributes.get(f"index_{number + 1}")
            if own:
                indices[number] = numbers(own[0], where)
        if None in indices:
            raise NoVerdict(f"{where}: no index for {variables[indices.index(None)]}")
        if "values" not in group.attributes:
            raise NoVerdict(f"{where}: no values")
        self.values = [value for row in group.attributes["values"] for value in numbers(row, where)]
        self.variables = variables
        self.indices = indices
        size = 1
        for axis in indices:
            size *= len(axis)
        if len(indices) != len(variables) or size != len(self.values):
            raise NoVerdict(f"{where}: {len(self.values)} values for indices of sizes "
                            f"{[len(axis) for axis in indices]}")

    # Multilinear interpolation, and extrapolation past the last index
    # as a timer does
    def value(self, point):
        def level(axis_number, offset, stride):
            if axis_number == len(self.indices):
                return self.values[offset]
            axis = self.indices[axis_number]
            stride //= len(axis)
            if len(axis) == 1:
                return level(axis_number + 1, offset, stride)
            lower = len(axis) - 2
            for index in range(len(axis) - 1):
                if point[axis_number] <= axis[index + 1]:
                    lower = index
                    break
            share = (point[axis_number] - axis[lower]) / (axis[lower + 1] - axis[lower])
            low = level(axis_number + 1, offset + lower * stride, stride)
            high = level(axis_number + 1, offset + (lower + 1) * stride, stride)
            return low + share * (high - low)
        size = 1
        for axis in self.indices:
            size *= len(axis)
        return level(0, 0, size)

    def grid(self):
        return itertools.product(*self.indices) if self.indices else [()]


class Model:
    def __init__(self, path):
        self.path = path
        library = parse(path)
        unit = library.attributes.get("time_unit", "1ns").replace(" ", "").lower()
        if unit not in TIME_UNITS:
            raise NoVerdict(f"{path}: time unit {unit}")
        self.time_scale = TIME_UNITS[unit]
        load_unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
        if len(load_unit) != 2 or load_unit[1].lower() not in LOAD_UNITS:
            raise NoVerdict(f"{path}: load unit {load_unit}")
        self.load_scale = float(load_unit[0]) * LOAD_UNITS[load_unit[1].lower()]

        templates = {}
        for group in library.groups:
            if group.kind.endswith("_template") and group.arguments:
                variables = [group.attributes[f"variable_{number}"] for number in (1, 2, 3)
                             if f"variable_{number}" in group.attributes]
                indices = [numbers(group.attributes[f"index_{number}"][0], f"template {group.arguments[0]}")
                           for number in range(1, len(variables) + 1) if f"index_{number}" in group.attributes]
                templates[group.arguments[0]] = (variables, indices)

        # {cell: {pin: (direction, clock, capacitance, {arc: {table: Table}})}}
        self.cells = {}
        for cell in library.groups:
            if cell.kind != "cell":
                continue
            pins = {}
            members = []
            for group in cell.groups:
                if group.kind == "pin":
                    members.append(group)
                elif group.kind in ("bus", "bundle"):
                    members.extend(child for child in group.groups if child.kind == "pin")
                    if any(child.kind == "timing" for child in group.groups):
                        members.append(group)
            for group in members:
                for name in group.arguments:
                    if name in pins:
                        raise NoVerdict(f"{path}: pin {name} given twice")
                    pins[name] = self.pin(group, name, templates)
            self.cells[cell.arguments[0]] = pins
        if not self.cells or not any(self.cells.values()):
            raise NoVerdict(f"{path}: no cell with pins")

    # Arcs are keyed by related pin, timing type, sense and condition.
    # These models give the early arcs in the groups with an sdf_cond,
    # and the late ones in those without.
    def pin(self, group, name, templates):
        capacitance = float(group.attributes.get("capacitance", "0"))
        arcs = {}
        for timing in (child for child in group.groups if child.kind == "timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            sense = timing.attributes.get("timing_sense", "")
            condition = timing.attributes.get("when", "")
            early = "sdf_cond" in timing.attributes
            key = (related, kind + (" early" if early else "") + (f" {sense}" if sense else "")
                   + (f" when {condition}" if condition else ""))
            while key in arcs:
                key = (key[0], key[1] + " (again)")
            tables = {}
            for table in timing.groups:
                if "values" in table.attributes:
                    tables[table.kind] = Table(table, templates, f"{self.path}: pin {name} {key[1]} {table.kind}")
            arcs[key] = tables
        return (group.attributes.get("direction", ""), group.attributes.get("clock", "false"),
                capacitance * self.load_scale, arcs)


# Table value in ps at the given slew (ps) and external load (fF); the
# load index of a block model counts the pin's own capacitance in
def value_at(model, table, pin_capacitance, slew, load, where):
    point = []
    for variable in table.variables:
        if variable in SLEW_VARIABLES:
            point.append(slew / model.time_scale)
        elif variable in LOAD_VARIABLES:
            point.append((load + pin_capacitance) / model.load_scale)
        else:
            raise NoVerdict(f"{where}: no set value for the index {variable}")
    return table.value(point) * model.time_scale


# Largest difference over the reference table's own index points
def worst_point(reference, old, candidate, new, where):
    if old.variables != new.variables:
        raise NoVerdict(f"{where}: indices {old.variables} and {new.variables}")
    worst = 0.0
    if old.indices == new.indices and reference.time_scale == candidate.time_scale:
        for old_value, new_value in zip(old.values, new.values):
            if abs(new_value - old_value) > abs(worst):
                worst = new_value - old_value
        return worst * reference.time_scale
    for point in old.grid():
        scaled = []
        for variable, value in zip(old.variables, point):
            if variable in SLEW_VARIABLES:
                scaled.append(value * reference.time_scale / candidate.time_scale)
            else:
                scaled.append(value * reference.load_scale / candidate.load_scale)
        difference = new.value(scaled) * candidate.time_scale - old.value(point) * reference.time_scale
        if abs(difference) > abs(worst):
            worst = difference
    return worst


# A scan output is launched by the last flop of its chain, and a new
# placement may end a chain in another clock domain. For the pins given,
# clock-to-output arcs of another related clock are a change of launch
# clock, not a miss, where each side holds as many as the other.
def split_relaunched(misses, pins):
    relaunched = []
    for pin in pins:
        arcs = [miss for miss in misses if miss[0] == pin and miss[1] and miss[2].startswith(("rising_edge",
                                                                                            "falling_edge"))]
        old = [miss for miss in arcs if miss[3] == "only in the reference"]
        new = [miss for miss in arcs if miss[3] == "only in the candidate"]
        if arcs and len(old) == len(new):
            relaunched += arcs
    return [miss for miss in misses if miss not in relaunched], relaunched


def compare(label, reference_path, candidate_path, slew, load):
    reference = Model(reference_path)
    candidate = Model(candidate_path)
    result = {"label": label, "misses": [], "moves": [], "capacitance": [], "arcs": [0, 0], "pins": [0, 0],
              "tables": 0}
    for cell in sorted(set(reference.cells) | set(candidate.cells)):
        if cell not in candidate.cells or cell not in reference.cells:
            result["misses"].append((cell, "", "cell", "only in the " + ("reference" if cell in reference.cells
                                                                        else "candidate")))
            continue
        old_pins = reference.cells[cell]
        new_pins = candidate.cells[cell]
        result["pins"][0] += len(old_pins)
        result["pins"][1] += len(new_pins)
        result["arcs"][0] += sum(len(pin[3]) for pin in old_pins.values())
        result["arcs"][1] += sum(len(pin[3]) for pin in new_pins.values())
        for name in sorted(set(old_pins) | set(new_pins)):
            if name not in new_pins or name not in old_pins:
                result["misses"].append((name, "", "pin", "only in the " + ("reference" if name in old_pins
                                                                           else "candidate")))
                continue
            old_direction, old_clock, old_capacitance, old_arcs = old_pins[name]
            new_direction, new_clock, new_capacitance, new_arcs = new_pins[name]
            if (old_direction, old_clock) != (new_direction, new_clock):
                result["misses"].append((name, "", "pin", f"direction {old_direction} clock {old_clock} -> "
                                                          f"direction {new_direction} clock {new_clock}"))
            result["capacitance"].append((name, old_capacitance, new_capacitance))
            for key in sorted(set(old_arcs) | set(new_arcs)):
                related, kind = key
                if key not in new_arcs or key not in old_arcs:
                    result["misses"].append((name, related, kind, "only in the " + ("reference" if key in old_arcs
                                                                                    else "candidate")))
                    continue
                for table_name in sorted(set(old_arcs[key]) | set(new_arcs[key])):
                    if table_name not in new_arcs[key] or table_name not in old_arcs[key]:
                        result["misses"].append((name, related, f"{kind} {table_name}", "only in the "
                                                 + ("reference" if table_name in old_arcs[key] else "candidate")))
                        continue
                    old_table = old_arcs[key][table_name]
                    new_table = new_arcs[key][table_name]
                    where = f"pin {name} {kind} {table_name}"
                    old = value_at(reference, old_table, old_capacitance, slew, load, where)
                    new = value_at(candidate, new_table, new_capacitance, slew, load, where)
                    worst = worst_point(reference, old_table, candidate, new_table, where)
                    result["moves"].append((name, related, f"{kind} {table_name}", old, new, new - old, worst))
                    result["tables"] += 1
    return result


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{heading:<{width}}" for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:>{width}}" if isinstance(cell, str) and re.fullmatch(r"[-+\d.,%]+", cell)
                               else f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "REFERENCE", "CANDIDATE"),
                        help="a model of one mode and corner, and the model it is compared with")
    parser.add_argument("--slew", type=float, required=True, help="slew at every pin of the table point (ps)")
    parser.add_argument("--load", type=float, required=True, help="external load on outputs (fF)")
    parser.add_argument("--top", type=int, default=10, help="moves listed for each model")
    parser.add_argument("--relaunch", action="append", default=[], metavar="PIN",
                        help="output whose clock-to-output arcs may come from another clock")
    args = parser.parse_args()

    results = []
    status = 0
    for label, reference_path, candidate_path in args.pair:
        try:
            result = compare(label, reference_path, candidate_path, args.slew, args.load)
            result["misses"], result["relaunched"] = split_relaunched(result["misses"], args.relaunch)
            results.append(result)
        except NoVerdict as error:
            print(f"compare_liberty.py: {label}: {error}", file=sys.stderr)
            results.append({"label": label, "error": str(error)})
            status = 2

    print(f"Timing arcs compared at a slew of {args.slew:g} ps and an external load of {args.load:g} fF. "
          "A move is the candidate's value less the reference's, in ps.\n")
    rows = []
    for result in results:
        if "error" in result:
            rows.append((result["label"], "-", "-", "-", "-", "-", "-", "NO VERDICT"))
            continue
        moves = sorted(result["moves"], key=lambda move: -abs(move[5]))
        worst = max(result["moves"], key=lambda move: abs(move[6]), default=None)
        largest = moves[0] if moves else None
        capacitance = max(result["capacitance"], key=lambda row: abs(row[2] - row[1]), default=None)
        rows.append((result["label"], f"{result['pins'][0]}/{result['pins'][1]}",
                     f"{result['arcs'][0]}/{result['arcs'][1]}", str(len(result["misses"])),
                     f"{largest[5]:+.1f}" if largest else "-",
                     largest[0] if largest and abs(largest[5]) >= 0.05 else "-",
                     f"{worst[6]:+.1f}" if worst else "-",
                     f"{capacitance[2] - capacitance[1]:+.2f}" if capacitance else "-",
                     "MISS" if result["misses"] else "PASS"))
        if result["misses"]:
            status = max(status, 1)
    print(table(("Model", "Pins", "Arcs", "Only in one", "Largest move", "On pin", "Worst point", "Pin cap (fF)",
                 "Status"), rows))
    print("\nPins and arcs are given as reference/candidate. The worst point is the largest move over the "
          "reference table's own index points, and the last figure the largest move of a pin's capacitance.")

    for result in results:
        if "error" in result:
            print(f"\n{result['label']}: no verdict, {result['error']}")
            continue
        moves = sorted(result["moves"], key=lambda move: -abs(move[5]))[:args.top]
        print(f"\n{result['label']}: {result['tables']} tables compared, the largest moves\n")
        print(table(("Pin", "From", "Arc", "Old", "New", "Delta", "Share", "Worst point"),
                    [(pin, related or "-", arc, f"{old:.1f}", f"{new:.1f}", f"{delta:+.1f}",
                      f"{100 * delta / old:+.1f}%" if abs(old) > 1e-9 and not arc.endswith("_constraint") else "-",
                      f"{worst:+.1f}")
                     for pin, related, arc, old, new, delta, worst in moves]))
        capacitance = [row for row in result["capacitance"] if abs(row[2] - row[1]) >= 5e-5]
        capacitance.sort(key=lambda row: -abs(row[2] - row[1]))
        if capacitance:
            print(f"\n{result['label']}: {len(capacitance)} pin capacitances moved, the largest in fF\n")
            print(table(("Pin", "Old", "New", "Delta"),
                        [(pin, f"{old:.4f}", f"{new:.4f}", f"{new - old:+.4f}")
                         for pin, old, new in capacitance[:args.top]]))
        else:
            print("\nNo pin capacitance moved by 0.0001 fF or more.")
        if result["relaunched"]:
            print(f"\n{result['label']}: {len(result['relaunched'])} clock-to-output arcs of a listed output "
                  "launched by another clock\n")
            print(table(("Pin", "From", "Arc", "Where"),
                        [(pin, related, arc, where) for pin, related, arc, where in result["relaunched"]]))
        if result["misses"]:
            print(f"\n{result['label']}: {len(result['misses'])} pins or arcs in one model only\n")
            print(table(("Pin", "From", "Arc", "Where"),
                        [(pin, related or "-", arc, where) for pin, related, arc, where in result["misses"][:50]]))
            if len(result["misses"]) > 50:
                print(f"and {len(result['misses']) - 50} more")

    verdict = {0: "PASS", 1: "FAIL, pins or arcs in one model only", 2: "NO VERDICT"}[status]
    print(f"\nLiberty: {verdict}")
    sys.exit(status)


if __name__ == "__main__":
    main()
