#!/usr/bin/env python3
# Read-back of the hand-off constraints against sign-off

import argparse
import json
import os
import re
import sys

TAG = "handoff"
# The hand-off files, read alone on the hand-off netlist, wires and views, must give sign-off's slack
# within this many ps, and within a thousandth more of a large slack. The two timers differ by a few ps
# at the clock gates.
SIGNOFF_TOLERANCE = 5.0
SIGNOFF_SHARE = 0.001
REFERENCE = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*"
                       r"-reference_pin \[get_pins \{([^}]+)\}\]", re.M)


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


def published(logs, level, mode, corner):
    """The hand-off constraint file that serves a level, mode and corner."""
    path = os.path.join(logs, f"constraints_{level}_{mode}.published")
    if not os.path.exists(path):
        raise Missing(f"no file {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2 and fields[0] == corner:
                return fields[1]
    raise Missing(f"{path} names no file for {corner}")


def references(path):
    """{clock: pin} of the port budgets in a constraint file; a clock with two registers is an error."""
    if not os.path.exists(path):
        raise Missing(f"no file {path}")
    with open(path) as handle:
        text = handle.read()
    found = {}
    for clock, pin in REFERENCE.findall(text):
        if found.setdefault(clock, pin) != pin:
            raise Missing(f"{path} counts {clock} budgets from both {found[clock]} and {pin}")
    return found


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
            handed = published(args.logs, level, mode, corner)
            chosen = references(handed)
            wanted = references(os.path.join(args.signoff, level, "timing", mode, corner, "effective.sdc"))
            read = figures(os.path.join(args.logs, f"readback_{name}.slack"))
            warnings = read_warnings(os.path.join(args.logs, f"readback_{name}.log"))
        except (Missing, OSError, ValueError, KeyError) as error:
            say(f"FAIL {name}: {error}")
            misses += 1
            continue

        # Unmatched names and other complaints of the read
        faults = [f"read warning: {line.strip()}" for line in warnings[:5]]

        # Each clock's budgets count from the register that sign-off used
        for clock in sorted(set(chosen) | set(wanted)):
            if chosen.get(clock) != wanted.get(clock):
                faults.append(f"{clock} budgets count from {chosen.get(clock, 'no register')}, "
                              f"not sign-off's {wanted.get(clock, 'no register')}")

        # The file read alone on the hand-off netlist, wires and views against sign-off
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in signed:
                faults.append(f"sign-off has no figure {key}")
                continue
            reference = signed[key] * 1000
            if abs(read[check] - reference) > SIGNOFF_TOLERANCE + SIGNOFF_SHARE * abs(reference):
                faults.append(f"{check} {read[check]:.2f} ps against sign-off's {reference:.2f} ps")
            rows.append((name, os.path.basename(handed), check, read[check], f"{reference:.2f}"))
        for check, value in sorted(read.items()):
            if check not in ("setup", "hold"):
                rows.append((name, os.path.basename(handed), check, value, ""))

        if faults:
            misses += 1
            for fault in faults:
                say(f"FAIL {name}: {fault}")
        else:
            say(f"{name}: {os.path.basename(handed)} read alone gives setup {read['setup']:.2f} ps and hold "
                f"{read['hold']:.2f} ps; sign-off {signed[f'setup_slack_{mode}_{corner}_ns'] * 1000:.2f} and "
                f"{signed[f'hold_slack_{mode}_{corner}_ns'] * 1000:.2f} ps, from the same registers")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("item,file,figure,slack_ps,signoff_ps\n")
            for name, handed, check, value, reference in rows:
                handle.write(f"{name},{handed},{check},{value:.2f},{reference}\n")
    if misses:
        say(f"FAIL {misses} of {len(args.item)} read-backs")
        return 1
    say(f"all {len(args.item)} read-backs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
