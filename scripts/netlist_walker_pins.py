#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_walker_pins.py: walker register pins of a routed netlist
# ------------------------------------------------------------------

# Writes the module lre_netlist_walker_pins, which reads the registers
# that the walker age probe watches at the QN pins of their flops and
# can force the kept number and the candidate there. Exits 2 when a bit
# has no flop, more than one, or a flop without QN and CLK pins.
#   python3 scripts/netlist_walker_pins.py --netlist build/pnr/final.v \
#     --scope lre_netlist_walker_age_tb.u_bench.dut --output pins.sv

import argparse
import re
import sys

# Signal of the probe, register of the netlist, width
REGISTERS = [
    ("rst_n",                "u_core_reset.rst_out_n",         1),
    ("phase",                "u_walker.phase",                 3),
    ("cp_state",             "u_walker.cp_state",              3),
    ("candidate_q",          "u_walker.candidate_q",           1),
    ("candidate_entry_q",    "u_walker.candidate_entry_q",    32),
    ("host_header_accepted", "u_egress.host_header_accepted",  1),
    ("commit_seq",           "u_walker.commit_seq",           32),
    ("highest_superseding",  "u_walker.highest_superseding",  32),
    ("cp_head",              "u_walker.cp_head",              32),
    ("cp_limit",             "u_walker.cp_limit",             32),
    ("head",                 "u_walker.head",                 32),
    ("saved_head",           "u_walker.saved_head",           32),
    ("tail_seq",             "u_intake.tail_q",               32),
    ("log_size_q",           "u_walker.log_size_q",           32),
]
FORCED = ["highest_superseding", "candidate_q", "candidate_entry_q"]

INSTANCE = re.compile(r"^\s*(\w+)\s+\\(\S+)\s+\((.*?)\);", re.M | re.S)
FLOP_NAME = re.compile(r"^(?P<register>[^\[$]+)(\[(?P<bit>\d+)\])?\$_\w+_$")


def give_up(message):
    print(f"netlist_walker_pins: ERROR: {message}")
    sys.exit(2)


def find_flops(text, wanted):
    flops = {}
    for master, name, pins in INSTANCE.findall(text):
        match = FLOP_NAME.match(name)
        if not match or match.group("register") not in wanted:
            continue
        key = (match.group("register"), int(match.group("bit") or 0))
        if key in flops:
            give_up(f"{key[0]}[{key[1]}] has two flops, {flops[key][1]} and {name}")
        if ".QN(" not in pins or ".CLK(" not in pins:
            give_up(f"flop {name} ({master}) has no QN or CLK pin")
        flops[key] = (master, name)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        give_up(str(error))

    widths = {register: width for _, register, width in REGISTERS}
    flops = find_flops(text, widths)
    missing = [f"{register}[{bit}]" for register, width in widths.items() for bit in range(width)
               if (register, bit) not in flops]
    if missing:
        give_up(f"no flop for {len(missing)} register bits, first {', '.join(missing[:4])}")

    def pin(register, bit, name):
        return f"{args.scope}.\\{flops[(register, bit)][1]} .{name}"

    clock_register = next(register for signal, register, _ in REGISTERS if signal == FORCED[0])
    lines = [
        "// ------------------------------------------------------------------",
        "// walker_pins.sv: walker registers at their flops' pins",
        "// ------------------------------------------------------------------",
        "",
        f"// Written by scripts/netlist_walker_pins.py from {args.netlist}",
        "",
        "`timescale 1ns/100fs",
        "",
        "module lre_netlist_walker_pins;",
        "",
        f"  wire clk = {pin(clock_register, 0, 'CLK')};",
    ]
    for signal, register, width in REGISTERS:
        bits = ",\n".join(f"    {pin(register, bit, 'QN')}" for bit in reversed(range(width)))
        vector = f" [{width - 1}:0]" if width > 1 else ""
        lines += ["", f"  wire{vector} {signal} = ~{{\n{bits}\n  }};"]

    # Hold and release tasks of each forced register
    for signal, register, width in REGISTERS:
        if signal not in FORCED:
            continue
        vector = f" [{width - 1}:0]" if width > 1 else ""
        lines += ["", f"  logic{vector} held_{signal};", "",
                  f"  task automatic hold_{signal}(input logic{vector} value);", f"    held_{signal} = value;"]
        lines += [f"    force {pin(register, bit, 'QN')} = ~held_{signal}" + (f"[{bit}];" if width > 1 else ";")
                  for bit in range(width)]
        lines += ["  endtask", "", f"  task automatic free_{signal}();"]
        lines += [f"    release {pin(register, bit, 'QN')};" for bit in range(width)]
        lines += ["  endtask"]
    lines += ["", "endmodule", ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    cells = sorted({master for master, _ in flops.values()})
    print(f"netlist_walker_pins: {len(flops)} flops of {len(REGISTERS)} registers ({', '.join(cells)}) "
          f"in {args.output}")


if __name__ == "__main__":
    main()
