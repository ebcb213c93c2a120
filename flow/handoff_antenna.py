#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_antenna.py: antenna areas of the abstract's signal pins
# ------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"handoff_antenna.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def plain(name):
    return name.replace("\\", "")


# {master: {pin: (direction, gate area, diffusion area)}} from the cell
# LEFs; an area is None where the LEF gives none
def kit_pins(paths):
    pins = {}
    for path in paths:
        text = read_text(path)
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                gate = [float(value) for value in re.findall(r"\bANTENNAGATEAREA\s+([\d.eE+-]+)", pin_body)]
                diffusion = [float(value) for value in re.findall(r"\bANTENNADIFFAREA\s+([\d.eE+-]+)", pin_body)]
                pins.setdefault(macro, {})[pin] = (
                    direction.group(1) if direction else "INOUT",
                    max(gate) if gate else None,
                    max(diffusion) if diffusion else None)
    return pins


# Instance masters, and the instance pins on each net that reaches a port
def port_nets(path):
    masters = {}
    nets = {}
    section = None
    statement = ""
    connecting = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] in ("COMPONENTS", "NETS"):
                    section = fields[0]
                continue
            if fields[0] == "END" and fields[1:2] == [section]:
                section = None
                continue

            # A net's connections come before its first '+', and its
            # routing after it is skipped
            if fields[0] == "-":
                statement = ""
                connecting = True
            if connecting:
                statement += line
                if "+" in fields:
                    connecting = False
            if not line.rstrip().endswith(";"):
                continue
            connections = re.split(r"\s\+\s", statement, 1)[0].split()
            if section == "COMPONENTS":
                masters[plain(connections[1])] = connections[2]
            else:
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(connections))
                ports = [plain(pin) for owner, pin in pairs if owner == "PIN"]
                cells = [(plain(owner), pin) for owner, pin in pairs if owner != "PIN"]
                for port in ports:
                    nets[port] = cells
    if not masters or not nets:
        fail(f"{path}: no components or no nets with pins")
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF abstract without antenna areas")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = kit_pins(args.lef)
    masters, nets = port_nets(args.def_file)
    abstract = read_text(args.abstract)
    signal_pins = re.findall(r"^  PIN (\S+)\n(?:(?!  END ).*\n)*?    USE SIGNAL ;", abstract, re.M)
    if not signal_pins:
        fail(f"{args.abstract}: no signal pins")

    # Gate area of the inputs that each port's net reaches, and diffusion
    # area of its drivers
    areas = {}
    given = 0
    missing = set()
    for port in signal_pins:
        if port not in nets:
            fail(f"{args.def_file}: no net reaches port {port}")
        gate = diffusion = 0.0
        for instance, pin in nets[port]:
            master = masters.get(instance)
            if master not in cells or pin not in cells[master]:
                fail(f"no LEF pin {pin} on {master} for instance {instance}")
            direction, gate_area, diffusion_area = cells[master][pin]
            area = diffusion_area if direction == "OUTPUT" else gate_area
            if area is None:
                missing.add(f"{master}/{pin}")
                continue
            given += 1
            if direction == "OUTPUT":
                diffusion += area
            else:
                gate += area
        areas[port] = (gate, diffusion)

    # A sum that leaves out some pins would understate the area, so the
    # areas go in only where the LEFs give one for every pin reached
    if given and missing:
        fail(f"{len(missing)} cell pins without antenna areas beside {given} with: "
             + ", ".join(sorted(missing)[:10]))
    if not given:
        note = "# No antenna areas: the cell and macro LEFs give none for the pins that the ports reach.\n"
        lines = abstract.split("\n", 1)
        output = lines[0] + "\n" + note + (lines[1] if len(lines) > 1 else "")
        print(f"handoff_antenna.py: the LEFs give no antenna area for any of the {len(missing)} cell pin kinds "
              f"that {len(signal_pins)} ports reach, so the abstract keeps none")
    else:
        def add_areas(match):
            gate, diffusion = areas[match.group(1)]
            statements = ""
            if gate > 0:
                statements += f"    ANTENNAGATEAREA {gate:.4f} ;\n"
            if diffusion > 0:
                statements += f"    ANTENNADIFFAREA {diffusion:.4f} ;\n"
            return match.group(0).replace("    PORT\n", statements + "    PORT\n", 1)
        output = re.sub(r"^  PIN (\S+)\n(?:(?!  END ).*\n)*?    USE SIGNAL ;\n(?:(?!  END ).*\n)*?    PORT\n",
                        add_areas, abstract, flags=re.M)
        print(f"handoff_antenna.py: antenna areas on {len(signal_pins)} signal pins from {given} cell pins")

    with open(args.output, "w") as handle:
        handle.write(output)


if __name__ == "__main__":
    main()
