#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff_models.py: timing model against the block's port arcs
# ------------------------------------------------------------------

import argparse
import bisect
import re
import sys


def cannot_run(message):
    print(f"check_handoff_models.py: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").replace("\n", "").split(",")]


# The body of the group that opens at index, without its braces
def group_body(text, index):
    depth = 0
    for position in range(text.index("{", index), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", index) + 1:position]
    cannot_run("unbalanced braces in the Liberty file")


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = group_body(text, match.end())
        found[match.group(1)] = [numbers(value) for value in re.findall(r'index_\d\(("[^"]*")\)', body)]
    return found


# {pin: (capacitance, [(related pin, timing type, early, {table: (indices, rows)})])}
def model_pins(text):
    shapes = templates(text)
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\)', text):
        body = group_body(text, match.end())
        capacitance = re.search(r"\n\s*capacitance : ([\d.eE+-]+);", body)
        groups = []
        for timing in re.finditer(r"\n\s*timing\(\)", body):
            timing_body = group_body(body, timing.end())
            related = re.search(r'related_pin : "([^"]+)"', timing_body)
            kind = re.search(r"timing_type : (\w+)", timing_body)
            if not related or not kind:
                continue
            tables = {}
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)", timing_body):
                table_body = group_body(timing_body, table.end())
                indices = [numbers(value) for value in re.findall(r'index_\d\(("[^"]*")\)', table_body)]
                if not indices:
                    indices = shapes.get(table.group(2), [])
                values = re.search(r"values\((.*?)\);", table_body, re.S)
                if not values:
                    cannot_run(f"pin {match.group(1)}: table {table.group(1)} without values")
                rows = [numbers(row) for row in re.findall(r'"[^"]*"', values.group(1))]
                tables[table.group(1)] = (indices, rows)
            groups.append((related.group(1), kind.group(1), "sdf_cond" in timing_body, tables))
        pins[match.group(1)] = (float(capacitance.group(1)) if capacitance else 0.0, groups)
    return pins


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


# Table value at the first index of the related pin's slew, which is 0,
# and at the given second index
def table_value(table, second):
    indices, rows = table
    if len(indices) < 2 or indices[0][0] != 0.0:
        cannot_run(f"table indices {indices[:1]} do not start at a slew of 0")
    return interpolate(indices[1], rows[0], second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="timing model of one mode and corner")
    parser.add_argument("--arcs", required=True, help="the block's port arcs from handoff_session.tcl")
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--tolerance-share", type=float, default=0.03)
    args = parser.parse_args()

    pins = model_pins(read_text(args.lib))
    if not pins:
        cannot_run(f"{args.lib}: no pins")

    # The chip derates the model's delay arcs by its cell derate, which
    # equals the block's; port loads as the constraints set them
    sdc = read_text(args.sdc)
    derates = dict(re.findall(r"^set_timing_derate -(late|early) ([\d.]+) -cell_delay$", sdc, re.M))
    loads = re.findall(r"^set_load ([\d.]+) \[all_outputs\]", sdc, re.M)
    if set(derates) != {"late", "early"} or len(loads) != 1:
        cannot_run(f"{args.sdc}: no cell derates or no load on all outputs")
    derate = {"late": float(derates["late"]), "early": float(derates["early"])}
    load = float(loads[0])

    lines = [line.split() for line in read_text(args.arcs).splitlines() if line.strip()]
    if not lines:
        cannot_run(f"{args.arcs}: no arcs")
    misses = 0
    print(f"{'port':<20} {'arc':<6} {'clock':<10} {'block':>9} {'model':>9} {'diff':>7} {'limit':>6}")
    for fields in lines:
        if len(fields) != 5:
            cannot_run(f"{args.arcs}: unread line {' '.join(fields)}")
        port, kind, clock, block, _ = fields
        block = float(block)
        if port not in pins:
            cannot_run(f"{args.lib}: no pin {port}")
        capacitance, groups = pins[port]

        if kind in ("setup", "hold"):
            matching = [tables for related, timing_type, _, tables in groups
                        if related == clock and timing_type == f"{kind}_rising"]
            values = [table_value(table, 0.0) for tables in matching
                      for name, table in tables.items() if name.endswith("_constraint")]
            model = max(values) if values else None
        else:
            matching = [tables for related, timing_type, early, tables in groups
                        if related == clock and timing_type == "rising_edge" and early == (kind == "early")]
            values = [table_value(table, load + capacitance) * derate[kind] for tables in matching
                      for name, table in tables.items() if name.startswith("cell_")]
            model = (max(values) if kind == "late" else min(values)) if values else None
        if model is None:
            cannot_run(f"{args.lib}: no {kind} arc from {clock} on {port}")

        difference = model - block
        limit = max(args.tolerance_ps, args.tolerance_share * abs(block))
        verdict = "" if abs(difference) <= limit else "  MISS"
        misses += bool(verdict)
        print(f"{port:<20} {kind:<6} {clock:<10} {block:9.2f} {model:9.2f} {difference:7.2f} {limit:6.2f}{verdict}")

    print(f"{args.lib}: {len(lines) - misses} of {len(lines)} arcs within {args.tolerance_ps:g} ps "
          f"or {100 * args.tolerance_share:g}% of the block's timing")
    sys.exit(1 if misses else 0)


# A crash gives status 2, so that it never reads as a miss
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
