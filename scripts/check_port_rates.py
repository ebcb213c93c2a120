#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_port_rates.py: data port rates from testbench logs
# ------------------------------------------------------------------

# Takes the logs of the read_stream and workload runs, in any order.
# Seen to fail on tests/cases/port_rates_short.log, whose media return
# rate is 0.951 and whose workload figure is missing:
#   python3 scripts/check_port_rates.py tests/cases/port_rates_short.log

import re
import sys

# One beat per cycle on each port, less the testbench's 2% tolerance
LIMIT = 0.98
FIGURES = (
    "fg_req_beats_per_cycle",
    "fg_rsp_beats_per_cycle",
    "mem_cmd_beats_per_cycle",
    "mem_rsp_beats_per_cycle",
    "media_beats_per_cycle",
)


def give_up(message):
    print(f"check_port_rates: ERROR: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) < 2:
        give_up("usage: check_port_rates.py LOG [LOG ...]")

    # FIGURE lines of the rates
    values = {}
    failures = []
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            give_up(str(error))
        if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
            failures.append(f"the run in {path} did not end with BENCH PASS")
        for line in lines:
            if not line.startswith("FIGURE ") or line.split()[1] not in FIGURES:
                continue
            match = re.fullmatch(r"FIGURE (\w+) ([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*", line)
            if not match:
                give_up(f"{path}: cannot read '{line}'")
            values.setdefault(match.group(1), []).append(float(match.group(2)))

    # Table and verdict
    print(f"  {'figure':<26} {'beats/cycle':>11} {'limit':>7}  result")
    for name in FIGURES:
        if name not in values:
            print(f"  {name:<26} {'missing':>11} {LIMIT:>7.2f}  FAIL")
            failures.append(f"{name} is missing")
            continue
        for value in values[name]:
            result = "pass" if value >= LIMIT else "FAIL"
            print(f"  {name:<26} {value:>11.3f} {LIMIT:>7.2f}  {result}")
            if value < LIMIT:
                failures.append(f"{name} {value:.3f} below {LIMIT:.2f}")

    for failure in failures:
        print(f"check_port_rates: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("check_port_rates: PASS")


# A crash would leave status 1, which reads as a miss
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        give_up(f"{type(error).__name__}: {error}")
