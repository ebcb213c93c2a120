#!/usr/bin/env python3
# ------------------------------------------------------------------
# count_cells.py: cell count by unit of a flat netlist
# ------------------------------------------------------------------

"""Usage: count_cells.py NETLIST [NETLIST ...]

Registers and macros keep their unit's instance path in the flat
netlist, logic cells do not. A logic cell is counted in the unit whose
registers, macros or output ports it feeds, found by tracing back from
them; a cell that feeds more than one unit is counted as shared. Cells
on the clock network are counted apart. Exits 2 on a netlist that it
cannot read."""

import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
UNIT_PATTERN = re.compile(r"^(g_slice\[\d+\]\.u_slice|u_[a-z_]+)\.")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def fail(message):
    print(f"count_cells: ERROR: {message}")
    sys.exit(2)


def nets_of(expression):
    expression = expression.strip().strip("{}")
    return [word.strip() for word in expression.split(",") if word.strip()]


def unit_of(instance):
    match = UNIT_PATTERN.match(instance.lstrip("\\"))
    if not match:
        return None
    unit = match.group(1)
    return "u_slice" if unit.startswith("g_slice") else unit


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    text = re.sub(r"//.*", "", text)
    body = text[text.find(");") + 2:text.rfind("endmodule")]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "assign", "inout"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, pins = match.groups()
        cells[name.lstrip("\\")] = (master, CONNECTION.findall(pins))
    if not cells:
        fail(f"{path}: no cells")
    return cells


def count(path):
    cells = read_netlist(path)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, expression in pins:
            if pin in OUTPUT_PINS:
                for net in nets_of(expression):
                    driver[net] = name

    clock = set()
    waiting = [net for name, (master, pins) in cells.items()
               for pin, expression in pins if pin in CLOCK_PINS for net in nets_of(expression)]
    while waiting:
        name = driver.get(waiting.pop())
        if name is None or name in clock or unit_of(name) or "DFF" in cells[name][0]:
            continue
        clock.add(name)
        waiting += [net for pin, expression in cells[name][1] if pin not in OUTPUT_PINS
                    for net in nets_of(expression)]

    owners = defaultdict(set)
    for name, (master, pins) in cells.items():
        unit = unit_of(name)
        if unit is None:
            continue
        waiting = [net for pin, expression in pins if pin not in OUTPUT_PINS | CLOCK_PINS
                   for net in nets_of(expression)]
        seen = set()
        while waiting:
            source = driver.get(waiting.pop())
            if source is None or source in seen or unit_of(source) or source in clock:
                continue
            seen.add(source)
            owners[source].add(unit)
            waiting += [net for pin, expression in cells[source][1] if pin not in OUTPUT_PINS
                        for net in nets_of(expression)]

    table = Counter()
    registers = Counter()
    for name, (master, pins) in cells.items():
        if master.startswith("fake"):
            continue
        unit = unit_of(name)
        if unit:
            table[unit] += 1
            registers[unit] += bool(SEQUENTIAL.search(master))
        elif name in clock:
            table["clock network"] += 1
        elif len(owners[name]) == 1:
            table[next(iter(owners[name]))] += 1
        elif owners[name]:
            table["shared"] += 1
        else:
            table["ports only"] += 1
    return table, registers


def main():
    if len(sys.argv) < 2:
        fail("no netlist given")
    for path in sys.argv[1:]:
        table, registers = count(path)
        print(f"{path}: {sum(table.values())} cells, macros excluded")
        print(f"  {'Unit':<16}{'Cells':>8}{'Registers':>11}")
        for unit, cells in sorted(table.items(), key=lambda item: -item[1]):
            print(f"  {unit:<16}{cells:>8}{registers[unit]:>11}")


if __name__ == "__main__":
    main()
