#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_route.py: router markers and slack against open items
# ------------------------------------------------------------------
"""Fails on a router marker or a negative slack that signoff/pending does
not list. A missing or unreadable report fails too. Seen to fail on
tests/cases/route_negative_slack.rpt (make check-route-case)."""

import argparse
import re
import sys


def fail(message):
    print(f"check_route: FAIL: {message}")
    sys.exit(1)


def pending_keys(path):
    keys = []
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def listed(keys, check):
    return any(re.fullmatch(key.replace("*", ".*"), f"lre:{check}") or
               key.startswith(f"lre:{check}:") or key == f"lre:{check}" for key in keys)


def read_markers(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"router report {path} cannot be read ({error})")
    return len(re.findall(r"^\s*violation type:", text, re.MULTILINE))


def read_scenes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"timing report {path} cannot be read ({error})")
    rows = {}
    for line in lines:
        words = line.split()
        if not words or words[0] == "scene":
            continue
        if len(words) != 5:
            fail(f"unparsed line in {path}: {line!r}")
        try:
            rows[words[0]] = [float(value) for value in words[1:]]
        except ValueError:
            fail(f"unparsed line in {path}: {line!r}")
    if not rows:
        fail(f"no scene in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--scenes", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    markers = read_markers(args.drc)
    scenes = read_scenes(args.scenes)

    errors = []
    print(f"router markers {markers}")
    if markers and not listed(keys, "routing"):
        errors.append(f"{markers} router markers not listed in {args.pending}")
    for scene, (setup_wns, setup_tns, hold_wns, hold_tns) in sorted(scenes.items()):
        print(f"{scene:16s} setup {setup_wns:8.1f} ps  hold {hold_wns:8.1f} ps")
        if (setup_wns < 0 or hold_wns < 0) and not listed(keys, "slack"):
            errors.append(f"negative slack in {scene} not listed in {args.pending}")
    if errors:
        fail("; ".join(errors))
    print("check_route: PASS")


if __name__ == "__main__":
    main()
