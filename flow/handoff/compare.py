#!/usr/bin/env python3
# Read-back of the hand-off constraints against sign-off

import argparse
import json
import os
import re
import sys

TAG = "handoff"
# The views, netlist and wires read again must give sign-off's slack within this many ps, and within a
# thousandth more of a large slack. The two timers differ by a few ps at the clock gates, and each picks
# its own register nearest the mean.
SIGNOFF_TOLERANCE = 5.0
SIGNOFF_SHARE = 0.001
# The plain port delays must give the committed constraints' slack within this many ps where no clock
# path is shared
PLAIN_TOLERANCE = 0.1


def say(message):
    print(f"{TAG}: {message}", flush=True)


class Missing(Exception):
    pass


def figures(path):
    if not os.path.exists(path):
        raise Missing(f"no file {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split("\t")
            found[name] = float(value)
    for name in ("setup", "hold"):
        if name not in found:
            raise Missing(f"no {name} slack in {path}")
    return found


def spread(path):
    """Largest gap between the late and early arrival at any reference register, in ps."""
    if not os.path.exists(path):
        raise Missing(f"no file {path}")
    gaps = []
    with open(path) as handle:
        for line in handle:
            _, _, early, late, _ = line.rstrip("\n").split("\t")
            gaps.append(float(late) - float(early))
    return max(gaps, default=0.0)


def read_warnings(path):
    """Warnings and errors that the timer gave while it read the constraints."""
    if not os.path.exists(path):
        raise Missing(f"no log {path}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^HANDOFF SDC BEGIN$(.*?)^HANDOFF SDC END$", text, re.M | re.S)
    if not match:
        raise Missing(f"{path} does not show the constraints read to the end")
    return [line for line in match.group(1).splitlines() if re.search(r"WARNING|ERROR|Error|Warning", line)]


def main():
    parser = argparse.ArgumentParser(description="Judge the read-back of each hand-off constraint file.")
    parser.add_argument("--logs", required=True, help="folder of the session records")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one for each level")
    parser.add_argument("--item", nargs=3, action="append", required=True, metavar=("LEVEL", "MODE", "CORNER"))
    parser.add_argument("--table", help="table of the figures to write")
    args = parser.parse_args()

    rows = []
    misses = 0
    for level, mode, corner in args.item:
        name = f"{level}_{mode}_{corner}"
        try:
            with open(os.path.join(args.signoff, level, "report.json")) as handle:
                signed = json.load(handle)["figures"]
            committed = figures(os.path.join(args.logs, f"constraints_{name}.slack"))
            plain = figures(os.path.join(args.logs, f"readback_{name}.slack"))
            credit = spread(os.path.join(args.logs, f"constraints_{name}.arrivals"))
            warnings = read_warnings(os.path.join(args.logs, f"readback_{name}.log"))
        except (Missing, OSError, ValueError, KeyError) as error:
            say(f"FAIL {name}: {error}")
            misses += 1
            continue

        # Unmatched names and other complaints of the read
        faults = [f"read warning: {line.strip()}" for line in warnings[:5]]

        # The hand-off netlist, wires and views against sign-off
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in signed:
                faults.append(f"sign-off has no figure {key}")
                continue
            reference = signed[key] * 1000
            if abs(committed[check] - reference) > SIGNOFF_TOLERANCE + SIGNOFF_SHARE * abs(reference):
                faults.append(f"{check} {committed[check]:.2f} ps against sign-off's {reference:.2f} ps")
            rows.append((name, check, "committed constraints", committed[check], reference))

        # The plain port delays against the committed constraints
        # Inputs and inner paths must agree. An output may lose at most the clock path that its register
        # shares with the reference register, which the timer credits back only with a reference pin.
        for check, value in sorted(plain.items()):
            if check not in committed:
                faults.append(f"the committed constraints give no {check} figure")
                continue
            lower = committed[check] - (credit if check.startswith("output") or check in ("setup", "hold") else 0)
            if not lower - PLAIN_TOLERANCE <= value <= committed[check] + PLAIN_TOLERANCE:
                faults.append(f"{check} {value:.2f} ps with the hand-off file, {committed[check]:.2f} ps with the committed one")
            rows.append((name, check, "hand-off constraints", value, committed[check]))

        if faults:
            misses += 1
            for fault in faults:
                say(f"FAIL {name}: {fault}")
        else:
            say(f"{name}: setup {plain['setup']:.2f} ps, hold {plain['hold']:.2f} ps read alone; "
                f"sign-off {signed[f'setup_slack_{mode}_{corner}_ns'] * 1000:.2f} and {signed[f'hold_slack_{mode}_{corner}_ns'] * 1000:.2f} ps")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("item,figure,read,slack_ps,against_ps\n")
            for name, check, read, value, reference in rows:
                handle.write(f"{name},{check},{read},{value:.2f},{reference:.2f}\n")
    if misses:
        say(f"FAIL {misses} of {len(args.item)} read-backs")
        return 1
    say(f"all {len(args.item)} read-backs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
