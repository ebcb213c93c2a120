#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_walker.py: database edits of the walker ECO
# ------------------------------------------------------------------
"""Write the database edits that put the ECO logic into the routed start.

The ECO logic is a small synthesized netlist whose ports stand for pins
of the start's registers, as a binding file gives them. Before anything
is written, three netlists are simulated on the same random states of
their registers, macros and input ports, many states at once in the bits
of one word: the start's routed netlist, the synthesized netlist of the
patched RTL, and the start with the ECO logic in front of the bound
registers. The registers whose next state differs between the start and
the patched netlist must be exactly those that the ECO logic drives, and
the ECO logic must give each of them the patched netlist's next state.
The proof of equivalence follows on the routed result.
"""

import argparse
import collections
import gzip
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")


# ==================================================================
# Netlists
# ==================================================================

def read_directions(lef_files):
    """Pin directions of every LEF macro: {master: {pin: direction}}."""
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    """A flat gate-level netlist: cells, their pins' nets and the ports."""

    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self._read_port(statement)
            elif head in ("module", "endmodule", "wire"):
                continue
            elif head.startswith("endmodule"):
                continue
            elif head == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                self._read_cell(statement, directions)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)

    def _read_port(self, statement):
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: unparsed port: {statement[:80]}")
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                self.ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                self.ports[f"{name}[{bit}]"] = direction

    def _read_cell(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{self.path}: unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        if master not in directions:
            raise ValueError(f"{self.path}: no LEF macro {master} for {name}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise ValueError(f"{self.path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


# ==================================================================
# Simulation
# ==================================================================

def read_functions(lib_files):
    """Output functions of the combinational cells: {master: {pin: expression}}."""
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(expression):
    """A Liberty function as a Python expression over bit-parallel words."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s()~&|^]", text):
        raise ValueError(f"function not read: {expression}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return names, compile(text, expression, "eval")


def random_word(key, width):
    digest = hashlib.sha256(key.encode()).digest()
    while len(digest) * 8 < width:
        digest += hashlib.sha256(digest).digest()
    return int.from_bytes(digest, "little") & ((1 << width) - 1)


class Simulation:
    """Values of the nets of one netlist. Registers, macros and input
    ports take words drawn from their names, so that netlists with the
    same registers see the same states; given values take precedence."""

    def __init__(self, netlist, functions, directions, width, given=None):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.width = width
        self.mask = (1 << width) - 1
        self.value = {"1'b0": 0, "1'b1": self.mask}
        self.value.update(given or {})
        self.compiled = {}

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                raise ValueError(f"{self.netlist.path}: net {current} has no driver")
            if driver[0] == "port":
                self.value[current] = random_word("port " + current, self.width)
                stack.pop()
                continue
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            if SEQUENTIAL.match(master):
                self.value[current] = random_word(f"state {cell} {pin}", self.width)
                stack.pop()
                continue
            inputs = {name: value for name, value in pins.items() if self.directions[master][name] != "OUTPUT"}
            waiting = [value for value in inputs.values() if value not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in self.compiled:
                expression = self.functions.get(master, {}).get(pin)
                if expression is None:
                    raise ValueError(f"no function for {master} pin {pin}")
                self.compiled[key] = compile_function(expression)
            names, code = self.compiled[key]
            scope = {name: self.value[inputs[name]] if name in inputs else 0 for name in names}
            self.value[current] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.value[net]


def next_state_pin(master):
    return "ENA" if master.startswith("ICG") else "D"


def changed_registers(start, patched, functions, directions, width):
    """Registers of the patched netlist whose next state the start lacks."""
    old = Simulation(start, functions, directions, width)
    new = Simulation(patched, functions, directions, width)
    changed = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not SEQUENTIAL.match(master) or master.startswith("fake"):
            continue
        if name not in start.cells:
            raise ValueError(f"register {name} of the patched netlist is not in the start")
        start_master, start_pins = start.cells[name]
        data = pins.get(next_state_pin(master))
        start_data = start_pins.get(next_state_pin(start_master))
        if data is None or start_data is None:
            raise ValueError(f"register {name} has no data pin")
        if new.net(data) != old.net(start_data):
            changed.append(name)
    return changed, old, new


def informative(word, width):
    """A word that tells nets apart: at least 1/64 of its bits at each value."""
    ones = bin(word).count("1")
    return width // 64 <= ones <= width - width // 64


def changed_cones(start, patched, changed, old, new, directions, width):
    """Cells of the patched netlist's changed cones down to the first nets
    whose values the start also has: the changed logic as synthesis of the
    patched RTL gives it, the basis of the ECO's cell target."""
    known = set()
    for net in start.driver:
        word = old.net(net)
        if informative(word, width):
            known.add(word)
    cells = set()
    pending = [patched.cells[name][1][next_state_pin(patched.cells[name][0])] for name in changed]
    while pending:
        net = pending.pop()
        if new.net(net) in known:
            continue
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in cells:
            continue
        master, pins = patched.cells[driver[0]]
        if SEQUENTIAL.match(master):
            continue
        cells.add(driver[0])
        pending.extend(value for pin, value in pins.items() if directions[master][pin] != "OUTPUT")
    return cells


# ==================================================================
# Binding of the ECO logic's ports
# ==================================================================

def register_of(start, prefix, bit):
    """The start's register cell named PREFIX[BIT]$... or PREFIX$..."""
    stem = prefix if bit is None else f"{prefix}[{bit}]"
    found = [name for name in start.cells if name == stem or name.startswith(stem + "$")]
    if len(found) != 1:
        raise ValueError(f"{len(found)} registers of the start match {stem}")
    return found[0]


def bind(delta, start, binding):
    """{delta port bit: (start cell, pin)} for every port of the ECO logic."""
    bound = {}
    for port, direction in delta.ports.items():
        match = re.match(r"^(\w+)(\[(\d+)\])?$", port)
        name, _, bit = match.groups()
        table = binding["inputs" if direction == "input" else "outputs"]
        if name not in table:
            raise ValueError(f"port {port} of the ECO logic has no binding")
        prefix, pin = table[name]
        bound[port] = (register_of(start, prefix, bit), pin)
    return bound


# ==================================================================
# Output
# ==================================================================

def braced(name):
    return "{" + name + "}"


def write_edits(path, delta, bound, prefix):
    """Tcl edits: the ECO logic's cells and nets, its inputs on the
    start's nets and its outputs on the bound registers' data pins."""
    new_nets = {}
    for cell, (master, pins) in sorted(delta.cells.items()):
        for net in pins.values():
            if delta.ports.get(net) != "input" and net not in new_nets:
                new_nets[net] = f"{prefix}net_{len(new_nets)}"
    lines = [
        "# Written by flow/eco_walker.py from the synthesized ECO logic",
        "set eco_block [ord::get_db_block]",
        "set eco_cells {}",
        "set eco_nets {}",
        "set eco_registers {}",
        "set eco_old_data_nets {}",
        "",
        "# The database keeps the brackets of a register's name escaped",
        "proc eco_pin {cell pin} {",
        "  set inst [[ord::get_db_block] findInst $cell]",
        "  if {$inst eq \"NULL\"} { set inst [[ord::get_db_block] findInst [string map {\\[ \\\\\\[ \\] \\\\\\]} $cell]] }",
        "  if {$inst eq \"NULL\"} { error \"eco: no cell $cell\" }",
        "  set iterm [$inst findITerm $pin]",
        "  if {$iterm eq \"NULL\"} { error \"eco: no pin $cell/$pin\" }",
        "  return $iterm",
        "}",
        "",
        "proc eco_net_of {cell pin} {",
        "  set net [[eco_pin $cell $pin] getNet]",
        "  if {$net eq \"NULL\"} { error \"eco: $cell/$pin has no net\" }",
        "  return $net",
        "}",
        "",
        "# Nets of the start that the ECO logic reads, taken before any pin moves",
    ]
    inputs = sorted(port for port, direction in delta.ports.items() if direction == "input")
    for index, port in enumerate(inputs):
        cell, pin = bound[port]
        lines.append(f"set eco_input({index}) [eco_net_of {braced(cell)} {pin}]")
    lines.append("")
    lines.append("# New nets")
    for net, name in new_nets.items():
        lines.append(f"lappend eco_nets [odb::dbNet_create $eco_block {braced(name)}]")
    lines.append("")
    lines.append("# New cells")
    input_index = {port: index for index, port in enumerate(inputs)}
    for index, (cell, (master, pins)) in enumerate(sorted(delta.cells.items())):
        lines.append(f"set inst [odb::dbInst_create $eco_block [[ord::get_db] findMaster {master}] "
                     f"{braced(prefix + 'cell_' + str(index))}]")
        lines.append("if {$inst eq \"NULL\"} { error \"eco: cell of " + master + " not created\" }")
        lines.append("lappend eco_cells $inst")
        for pin, net in sorted(pins.items()):
            if net in input_index:
                source = f"$eco_input({input_index[net]})"
            else:
                source = f"[$eco_block findNet {braced(new_nets[net])}]"
            lines.append(f"[$inst findITerm {pin}] connect {source}")
    lines.append("")
    lines.append("# Data pins of the changed registers")
    outputs = sorted(port for port, direction in delta.ports.items() if direction == "output")
    for port in outputs:
        cell, pin = bound[port]
        if port not in new_nets:
            raise ValueError(f"output {port} of the ECO logic has no driving cell")
        lines.append(f"set iterm [eco_pin {braced(cell)} {pin}]")
        lines.append("lappend eco_registers [$iterm getInst]")
        lines.append("lappend eco_old_data_nets [$iterm getNet]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$eco_block findNet {braced(new_nets[port])}]")
    open(path, "w").write("\n".join(lines) + "\n")
    return new_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--logic", required=True, help="synthesized netlist of the ECO logic")
    parser.add_argument("--binding", required=True, help="JSON binding of the ECO logic's ports")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--width", type=int, default=4096, help="random states simulated at once")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--edits", required=True, help="Tcl database edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    start = Netlist(args.start, directions)
    patched = Netlist(args.patched, directions)
    delta = Netlist(args.logic, directions)
    binding = json.load(open(args.binding))
    bound = bind(delta, start, binding)

    # The change that the patched RTL makes
    changed, old, new = changed_registers(start, patched, functions, directions, args.width)
    if not changed:
        sys.exit("eco_walker: no register changed between the start and the patched netlist")
    driven = sorted({bound[port][0] for port, direction in delta.ports.items() if direction == "output"})
    if driven != changed:
        sys.exit(f"eco_walker: the patched netlist changes {len(changed)} registers and the ECO logic "
                 f"drives {len(driven)}: {sorted(set(changed) ^ set(driven))[:6]}")

    # The ECO logic on the start's values against the patched netlist
    given = {}
    for port, direction in delta.ports.items():
        if direction == "input":
            cell, pin = bound[port]
            given[port] = old.net(start.cells[cell][1][pin])
    logic = Simulation(delta, functions, directions, args.width, given)
    misses = []
    for port, direction in sorted(delta.ports.items()):
        if direction != "output":
            continue
        cell, pin = bound[port]
        if logic.net(port) != new.net(patched.cells[cell][1][next_state_pin(patched.cells[cell][0])]):
            misses.append(port)
    if misses:
        sys.exit(f"eco_walker: the ECO logic differs from the patched netlist at {len(misses)} outputs: {misses[:6]}")

    cone_cells = changed_cones(start, patched, changed, old, new, directions, args.width)
    new_nets = write_edits(args.edits, delta, bound, args.prefix)
    by_master = collections.Counter(master for master, _ in delta.cells.values())
    start_nets = {start.cells[cell][1][pin] for port, (cell, pin) in bound.items() if delta.ports[port] == "input"}
    summary = {
        "changed_registers": changed,
        "cells": len(delta.cells),
        "patched_changed_cells": len(cone_cells),
        "cells_by_master": dict(sorted(by_master.items())),
        "nets_new": len(new_nets),
        "nets_read": len(start_nets),
        "states_simulated": args.width,
    }
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(f"eco_walker: {len(changed)} registers changed, the same that the ECO logic drives, with the "
          f"patched netlist's next state on {args.width} random states; {len(delta.cells)} cells, "
          f"{len(new_nets)} new nets, {len(start_nets)} nets of the start read; the patched netlist's "
          f"changed cones hold {len(cone_cells)} cells that the start lacks")


if __name__ == "__main__":
    main()
