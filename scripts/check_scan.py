#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_scan.py: scan chain trace and shift simulation verdict
# ------------------------------------------------------------------

# Two steps, run by the check-scan target:
#   check_scan.py trace NETLIST.v CHAIN_MAP PLUSARGS.f
#     follows each chain from scan_in through SI and QN to scan_out,
#     compares it element by element with the flow's chain map, and
#     writes the map's lengths and the inverters that the trace found as
#     plusargs for tb/lre_scan_tb.sv
#   check_scan.py judge SIM.log PLUSARGS.f
#     reads the testbench's line for every chain
# Exits 1 on a miss and 2 when it cannot run. Seen to fail on the
# inputs in tests/cases/ named by the check-scan-case target.

import re
import sys
from collections import defaultdict

CHAINS = 16


def give_up(message):
    print(f"check_scan: ERROR: {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        give_up(str(error))


# The chain map comes from the layout database, which escapes brackets
# (u_x.q\[3\]), while the netlist writes escaped identifiers
# (\u_x.q[3] ). Both sides drop every escape, so each name has one form.
def name(text):
    return re.sub(r"\\(.)", r"\1", text.strip())


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
OUTPUTS = {"Y", "Q", "QN", "L", "H", "GCLK", "CON", "SN"}


def is_flop(master):
    return master.startswith("SDF")


def is_lockup(master):
    return master.startswith("DLL")


def read_netlist(path):
    text = read_text(path)
    instances = {}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\\\S+|\w+)\s*=\s*(\\\S+|\w+)$", statement)
        if match:
            aliases[name(match.group(2))] = name(match.group(1))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        master, inst = match.group(1), name(match.group(2))
        if inst in instances:
            give_up(f"two instances are named {inst} once escapes are dropped")
        pins = {pin: name(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match.group(3))}
        instances[inst] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net].append(inst)
            if ((pin == "SI" and is_flop(master)) or (pin == "D" and is_lockup(master))
                    or (pin == "A" and master.startswith(BUFFERS + INVERTERS))):
                loads[net].append(inst)
    if not instances:
        give_up(f"no instances read from {path}")
    written = len(re.findall(r"^\s*(?:SDF|DLL)\w*\s", text, re.M))
    parsed = sum(1 for master, _ in instances.values() if is_flop(master) or is_lockup(master))
    if parsed != written:
        give_up(f"{path} holds {written} scan flops and lockup latches, {parsed} of them read")
    return instances, loads, drivers, aliases


# Chain elements that a net reaches, through buffers and inverters that
# the flow may have added for hold or drive, with the inversions on the way
def reach(netlist, net, out_port, depth=0, inverted=0):
    instances, loads, _, aliases = netlist
    found = []
    if net == out_port or aliases.get(net) == out_port:
        found.append(("port", inverted))
    for inst in loads.get(net, []):
        master, pins = instances[inst]
        if master.startswith(BUFFERS + INVERTERS):
            if depth < 16 and pins.get("Y"):
                found += reach(netlist, pins["Y"], out_port, depth + 1,
                               inverted ^ master.startswith(INVERTERS))
        else:
            found.append((inst, inverted))
    return found


# Elements in shift order, flops and lockup latches alike
def trace(netlist, chain):
    instances, _, drivers, aliases = netlist
    net = f"scan_in[{chain}]"
    out_port = f"scan_out[{chain}]"
    elements, clocks, inversions = [], set(), 0
    for _ in range(len(instances) + 1):
        following = reach(netlist, net, out_port)
        if len(following) != 1:
            targets = ", ".join(sorted(inst for inst, _ in following)[:4])
            return elements, clocks, inversions, f"net {net} reaches {len(following)} chain inputs ({targets})"
        inst, inverted = following[0]
        inversions ^= inverted
        if inst == "port":
            # A net named after the port, left on another driver, shorts the
            # port in any netlist written from the layout
            if out_port in aliases.values() and drivers.get(out_port):
                return elements, clocks, inversions, f"{out_port} is also driven by {drivers[out_port][0]}"
            return elements, clocks, inversions, None
        master, pins = instances[inst]
        elements.append(inst)
        clocks.add(pins.get("CLK", "?"))
        net = (pins.get("QN") or pins.get("Q")) if is_flop(master) else pins.get("Q")
        if net is None:
            return elements, clocks, inversions, f"{inst} has no output"
    return elements, clocks, inversions, "chain does not end"


# ------------------------------------------------------------------
# Chain map
# ------------------------------------------------------------------

# Every name in the map must be a scan flop or lockup latch of the
# netlist, and every scan flop of the netlist must be in the map
def read_map(path, instances):
    chains = defaultdict(list)
    problems = []
    unmatched = []
    seen = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
            give_up(f"{path}:{number}: cannot read '{line}'")
        chain, element = int(fields[0]), name(fields[1])
        if element in seen:
            problems.append(f"{path}:{number}: {element} is also on line {seen[element]}")
        seen[element] = number
        chains[chain].append(element)
        if element not in instances:
            unmatched.append(f"{path}:{number}: {fields[1]}")
        elif not (is_flop(instances[element][0]) or is_lockup(instances[element][0])):
            problems.append(f"{path}:{number}: {element} is a {instances[element][0]}, no scan element")
    if not seen:
        give_up(f"{path} names no scan element")
    if unmatched:
        problems.append(f"{len(unmatched)} map names are not in the netlist, first {unmatched[0]}")
        problems += [f"  not in the netlist: {entry}" for entry in unmatched[1:5]]
    unmapped = sorted(inst for inst, (master, _) in instances.items()
                      if is_flop(master) and inst not in seen)
    if unmapped:
        problems.append(f"{len(unmapped)} scan flops of the netlist are on no chain of the map, "
                        f"first {unmapped[0]}")
    return chains, problems


# The testbench binds the scan ports as buses unless told otherwise
def port_style(path):
    text = read_text(path)
    if re.search(r"\binput\s+\[\d+:\d+\]\s+scan_in\s*;", text):
        return ""
    if re.search(r"\binput\s+\\scan_in\[0\]\s", text):
        return "+define+SCAN_PORT_BITS\n"
    give_up(f"{path} declares no scan_in port")


def run_trace(netlist_path, map_path, plusargs):
    style = port_style(netlist_path)
    netlist = read_netlist(netlist_path)
    instances = netlist[0]
    chains, failures = read_map(map_path, instances)
    print(f"  {'chain':>5} {'traced':>7} {'map':>7} {'lockups':>7} {'inverted':>8}  clock nets")
    with open(plusargs, "w") as handle:
        handle.write(style)
        for chain in range(CHAINS):
            elements, clocks, inversions, problem = trace(netlist, chain)
            mapped = chains[chain]
            flops = [inst for inst in elements if is_flop(instances[inst][0])]
            mapped_flops = [inst for inst in mapped if inst in instances and is_flop(instances[inst][0])]
            lockups = len(elements) - len(flops)
            clock_text = " ".join(sorted(clocks)) if len(clocks) <= 4 else f"{len(clocks)} nets"
            print(f"  {chain:>5} {len(flops):>7} {len(mapped_flops):>7} {lockups:>7} {inversions:>8}  {clock_text}")
            if problem:
                failures.append(f"chain {chain}: {problem}, after {len(elements)} elements")
            if elements != mapped:
                position = next((index for index, (traced, listed) in enumerate(zip(elements, mapped))
                                 if traced != listed), min(len(elements), len(mapped)))
                traced = elements[position] if position < len(elements) else "missing"
                listed = mapped[position] if position < len(mapped) else "missing"
                failures.append(f"chain {chain}: element {position} is {traced} in the netlist and {listed} in the map")
            handle.write(f"+chain_length_{chain}={len(mapped_flops)} +chain_inverters_{chain}={inversions}\n")
    for failure in failures:
        print(f"check_scan: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"check_scan: trace PASS, {CHAINS} chains match the map")


# ------------------------------------------------------------------
# Simulation log
# ------------------------------------------------------------------

def run_judge(log, plusargs):
    expected = dict(re.findall(r"\+chain_length_(\d+)=(\d+)", read_text(plusargs)))
    if len(expected) != CHAINS:
        give_up(f"{plusargs} holds {len(expected)} chain lengths")
    seen = {}
    for line in read_text(log).splitlines():
        if line.startswith("SCAN chain"):
            match = re.fullmatch(r"SCAN chain (\d+) length (\d+) arrived (-?\d+) (pass|FAIL)(.*)", line.strip())
            if not match:
                give_up(f"cannot read '{line}'")
            seen[match.group(1)] = match
    if not seen:
        give_up(f"the simulation gave no chain results, see {log}")
    failures = []
    for chain in range(CHAINS):
        match = seen.get(str(chain))
        if match is None:
            failures.append(f"chain {chain}: no result in {log}")
        elif match.group(2) != expected[str(chain)] or match.group(4) != "pass":
            failures.append(f"chain {chain}: length {expected[str(chain)]}, "
                            f"pattern arrived after {match.group(3)} cycles{match.group(5)}")
    for failure in failures:
        print(f"check_scan: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"check_scan: shift PASS, {CHAINS} chains")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "trace":
        run_trace(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "judge":
        run_judge(*sys.argv[2:])
    else:
        give_up("usage: check_scan.py trace NETLIST MAP PLUSARGS | judge LOG PLUSARGS")


# A crash would leave status 1, which reads as a miss
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        give_up(f"{type(error).__name__}: {error}")
