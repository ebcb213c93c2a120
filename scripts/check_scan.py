#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_scan.py: scan chain trace and shift simulation verdict
# ------------------------------------------------------------------

# Two steps, run by the check-scan target:
#   check_scan.py trace NETLIST.v CHAIN_MAP PLUSARGS.f
#     follows each chain from scan_in through SI and QN to scan_out,
#     compares it with the flow's chain map, writes the map's lengths
#     and the inverters that the trace found as plusargs for
#     tb/lre_scan_tb.sv
#   check_scan.py judge SIM.log PLUSARGS.f
#     reads the testbench's line for every chain
# Seen to fail on tests/cases/scan_chain_swapped.v, whose chain 1 takes
# a flop of chain 0 in the map tests/cases/scan_chain_swapped.map:
#   make -f scripts/checks.mk check-scan-case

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


def name(text):
    return text.strip().lstrip("\\").strip()


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
OUTPUTS = {"Y", "Q", "QN", "L", "H", "GCLK", "CON", "SN"}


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
        pins = {pin: name(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", match.group(3))}
        instances[inst] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net].append(inst)
            if ((pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL"))
                    or (pin == "A" and master.startswith(BUFFERS + INVERTERS))):
                loads[net].append(inst)
    if not instances:
        give_up(f"no instances read from {path}")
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


def trace(netlist, chain):
    instances, _, drivers, aliases = netlist
    net = f"scan_in[{chain}]"
    out_port = f"scan_out[{chain}]"
    flops, lockups, clocks, inversions = [], 0, set(), 0
    for _ in range(len(instances) + 1):
        following = reach(netlist, net, out_port)
        if len(following) != 1:
            return flops, lockups, clocks, inversions, f"net {net} reaches {len(following)} chain inputs"
        inst, inverted = following[0]
        inversions ^= inverted
        if inst == "port":
            # A net named after the port, left on another driver, shorts the
            # port in any netlist written from the layout
            if out_port in aliases.values() and drivers.get(out_port):
                return flops, lockups, clocks, inversions, f"{out_port} is also driven by {drivers[out_port][0]}"
            return flops, lockups, clocks, inversions, None
        master, pins = instances[inst]
        if master.startswith("SDF"):
            flops.append(inst)
            clocks.add(pins.get("CLK", "?"))
            net = pins.get("QN") or pins.get("Q")
        else:
            lockups += 1
            net = pins.get("Q")
        if net is None:
            return flops, lockups, clocks, inversions, f"{inst} has no output"
    return flops, lockups, clocks, inversions, "chain does not end"


def read_map(path, instances):
    counts = defaultdict(int)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            give_up(f"{path}:{number}: cannot read '{line}'")
        if fields[1] not in instances:
            give_up(f"{path}:{number}: {fields[1]} is not in the netlist")
        if instances[fields[1]][0].startswith("SDF"):
            counts[int(fields[0])] += 1
    return counts


def run_trace(netlist, chain_map, plusargs):
    netlist = read_netlist(netlist)
    mapped = read_map(chain_map, netlist[0])
    failures = []
    print(f"  {'chain':>5} {'traced':>7} {'map':>7} {'lockups':>7} {'inverted':>8}  clock nets")
    with open(plusargs, "w") as handle:
        for chain in range(CHAINS):
            flops, lockups, clocks, inversions, problem = trace(netlist, chain)
            print(f"  {chain:>5} {len(flops):>7} {mapped[chain]:>7} {lockups:>7} {inversions:>8}  {' '.join(sorted(clocks)) if len(clocks) <= 4 else len(clocks)}")
            if problem:
                failures.append(f"chain {chain}: {problem}")
            elif len(flops) != mapped[chain]:
                failures.append(f"chain {chain}: {len(flops)} flops traced, {mapped[chain]} in the map")
            handle.write(f"+chain_length_{chain}={mapped[chain]} +chain_inverters_{chain}={inversions}\n")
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


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "trace":
        run_trace(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "judge":
        run_judge(*sys.argv[2:])
    else:
        give_up("usage: check_scan.py trace NETLIST MAP PLUSARGS | judge LOG PLUSARGS")
