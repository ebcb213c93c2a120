#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_slvt.py: SLVT share of standard cells
# ------------------------------------------------------------------

# Seen to fail on tests/cases/slvt_heavy.def, where 3 of 8 logic cells
# are SLVT (37.5%):
#   python3 scripts/check_slvt.py tests/cases/slvt_heavy.def

import re
import sys
from collections import Counter

LIMIT = 0.25
MACROS = ("fakeregfile_", "fakeram_", "fakeram7_")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
            "reg", "supply0", "supply1", "tri", "parameter", "localparam"}


def give_up(message):
    print(f"check_slvt: ERROR: {message}")
    sys.exit(2)


def masters_from_def(text):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        give_up("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        give_up(f"read {len(masters)} components of {section.group(1)} declared")
    return masters


def masters_from_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        give_up(f"expected one flat module, found {len(modules)}")
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    if not masters:
        give_up("no cell instances found")
    return masters


def main():
    if len(sys.argv) != 2:
        give_up("usage: check_slvt.py NETLIST.v|LAYOUT.def")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        give_up(str(error))
    masters = masters_from_def(text) if path.endswith(".def") else masters_from_verilog(text)

    # Count logic cells by flavor
    flavors = Counter()
    macros = physical = 0
    for master in masters:
        if master.startswith(MACROS):
            macros += 1
        elif master.startswith(PHYSICAL):
            physical += 1
        else:
            match = CELL.match(master)
            if not match:
                give_up(f"cell {master} is neither a kit cell nor a known macro")
            flavors[match.group(1)] += 1
    total = sum(flavors.values())
    if total == 0:
        give_up("no logic cells")

    print(f"Threshold voltage flavors in {path}")
    print(f"  {'flavor':<10} {'cells':>9} {'share':>8}")
    for flavor in ("R", "L", "SL", "SRAM"):
        print(f"  {flavor:<10} {flavors[flavor]:>9} {100.0 * flavors[flavor] / total:>7.1f}%")
    print(f"  {'total':<10} {total:>9}")
    print(f"  macros {macros}, taps, fill and decap {physical} (not counted)")

    share = flavors["SL"] / total
    if share > LIMIT:
        print(f"check_slvt: FAIL: SLVT share {100 * share:.1f}% over {100 * LIMIT:.0f}%")
        sys.exit(1)
    print(f"check_slvt: PASS: SLVT share {100 * share:.1f}% within {100 * LIMIT:.0f}%")


if __name__ == "__main__":
    main()
