#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff_sdc.py: hand-off constraints against the block's own
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing", "set_clock_groups", "set_clock_sense")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def cannot_run(message):
    print(f"check_handoff_sdc.py: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error}")


# Commands as the timer wrote them back, one a line, with the port
# reference pins taken out and counted apart
def commands(path):
    text = re.sub(r"\\\n\s*", " ", read_text(path))
    found = collections.Counter()
    references = collections.Counter()
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for pin in REFERENCE.findall(line):
            references[pin] += 1
        found[REFERENCE.sub("-reference_pin PIN", line)] += 1
    if not found:
        cannot_run(f"{path}: no constraints")
    return found, references


def slacks(path):
    found = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 3:
            cannot_run(f"{path}: unread line {line}")
        found[fields[0]] = (float(fields[1]), float(fields[2]))
    if not found:
        cannot_run(f"{path}: no scenes")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="session prefix of the block's own constraints")
    parser.add_argument("--candidate", required=True, help="session prefix of the hand-off constraints")
    parser.add_argument("--standalone", required=True, help="hand-off SDC, which must source nothing")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()
    misses = []

    # The hand-off file needs no helper
    for number, line in enumerate(read_text(args.standalone).splitlines(), 1):
        if re.match(r"\s*source\b", line) or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b|/opt/", line):
            misses.append(f"{args.standalone}:{number} needs a helper: {line.strip()}")

    # Every constraint as the timer holds it
    reference, reference_pins = commands(args.reference + ".sdc")
    candidate, candidate_pins = commands(args.candidate + ".sdc")
    for kind in EXCEPTIONS + ("set_input_delay", "set_output_delay", "create_clock", "create_generated_clock",
                              "set_clock_uncertainty", "set_timing_derate", "set_load", "set_driving_cell"):
        counts = [sum(number for line, number in table.items() if line.split()[0] == kind)
                  for table in (reference, candidate)]
        if any(counts):
            print(f"{kind:<24} {counts[0]:6} own  {counts[1]:6} hand-off")
    lost = reference - candidate
    added = candidate - reference
    for line in list(lost)[:10]:
        misses.append(f"left out: {line[:200]}")
    for line in list(added)[:10]:
        misses.append(f"added: {line[:200]}")
    if lost or added:
        misses.append(f"{sum(lost.values())} constraints left out, {sum(added.values())} added")
    for pin in sorted(set(reference_pins) | set(candidate_pins)):
        print(f"reference pin {pin}: {reference_pins[pin]} own, {candidate_pins[pin]} hand-off")

    # Worst slack of each scene
    own = slacks(args.reference + ".slack")
    handed = slacks(args.candidate + ".slack")
    if set(own) != set(handed):
        cannot_run(f"scenes differ: {sorted(own)} and {sorted(handed)}")
    print(f"{'scene':<16} {'setup own':>10} {'hand-off':>10} {'hold own':>10} {'hand-off':>10}")
    for scene in sorted(own):
        print(f"{scene:<16} {own[scene][0]:10.2f} {handed[scene][0]:10.2f} {own[scene][1]:10.2f} {handed[scene][1]:10.2f}")
        for side, first, second in zip(("setup", "hold"), own[scene], handed[scene]):
            if abs(first - second) > args.tolerance_ps:
                misses.append(f"{scene} {side} slack {second:.2f} ps against {first:.2f} ps")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"{args.candidate}: {len(misses)} misses")
    else:
        print(f"{args.candidate}: same constraints, slack within {args.tolerance_ps:g} ps")
    sys.exit(1 if misses else 0)


# A crash gives status 2, so that it never reads as a miss
if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
