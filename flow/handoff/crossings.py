#!/usr/bin/env python3
# Gray pointer crossings for hand-off

import argparse
import re
import shutil
import sys

TAG = "handoff"
SKEW_LIMIT = 150.0
DELAY_LIMIT = 800.0
CORNERS = ("SS", "TT", "FF")
BUSES = [f"u_slice_{k}" for k in range(4)]


def say(message):
    print(f"{TAG}: {message}", flush=True)


def flat_tables(path):
    """Bits, and per corner each bit's late and early delay with the skew and delay, of each flat bus."""
    tables = {}
    bus = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            heading = re.match(r"^(\w+), .*: (\S+) \(", line)
            if heading:
                bus = heading.group(2) if heading.group(1) == "flat" else None
                if bus:
                    tables[bus] = {"bits": [], "corners": {}}
                continue
            if bus is None or not line.strip():
                continue
            bit = re.match(r"^  bit (\d+): (\S+) -> (\S+)$", line)
            row = re.match(r"^  (SS|TT|FF)\s+(.*\S)\s+(PASS|FAIL)$", line)
            if bit:
                tables[bus]["bits"].append((int(bit.group(1)), bit.group(2), bit.group(3)))
            elif row:
                words = row.group(2).split()
                delays = [tuple(float(value) for value in word.split("/")) for word in words[:-2]]
                tables[bus]["corners"][row.group(1)] = (delays, float(words[-2]), float(words[-1]), row.group(3))
            elif not line.startswith("  corner"):
                raise ValueError(f"unread line in {path}: {line}")
    return tables


def main():
    parser = argparse.ArgumentParser(description="Take the flat Gray pointer tables into the hand-off.")
    parser.add_argument("report", help="report of the Gray pointer buses")
    parser.add_argument("--out", required=True, help="copy of the whole report")
    parser.add_argument("--table", required=True, help="flat table, one row per bus, corner and bit")
    args = parser.parse_args()

    # Read the flat tables
    try:
        tables = flat_tables(args.report)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1
    missing = [bus for bus in BUSES if bus not in tables] + [
        f"{bus} {corner}" for bus in BUSES if bus in tables for corner in CORNERS if corner not in tables[bus]["corners"]]
    if missing:
        say(f"FAIL the report has no flat rows for {', '.join(missing)}")
        return 1

    # Judge every bus again against the limits and write the table
    misses = 0
    with open(args.table, "w") as handle:
        handle.write("bus,corner,bit,from,to,late_ps,early_ps,bus_skew_ps,bus_delay_ps,skew_limit_ps,delay_limit_ps,result\n")
        for bus in BUSES:
            bits = tables[bus]["bits"]
            for corner in CORNERS:
                delays, skew, delay, verdict = tables[bus]["corners"][corner]
                if len(delays) != len(bits) or not bits:
                    say(f"FAIL {bus} {corner} has {len(delays)} delays for {len(bits)} bits")
                    return 1
                measured_skew = max(late for late, _ in delays) - min(early for _, early in delays)
                measured_delay = max(late for late, _ in delays)
                good = measured_skew <= SKEW_LIMIT and measured_delay < DELAY_LIMIT
                if abs(measured_skew - skew) > 0.15 or abs(measured_delay - delay) > 0.15 or good != (verdict == "PASS"):
                    say(f"FAIL {bus} {corner}: the report's skew {skew} and delay {delay} do not follow from its bits")
                    return 1
                misses += not good
                for (bit, start, end), (late, early) in zip(bits, delays):
                    handle.write(f"{bus},{corner},{bit},{start},{end},{late:.1f},{early:.1f},{skew:.1f},{delay:.1f},"
                                 f"{SKEW_LIMIT:.0f},{DELAY_LIMIT:.0f},{'pass' if good else 'fail'}\n")
                say(f"{bus} {corner}: skew {skew:.1f} ps, delay {delay:.1f} ps, {'pass' if good else 'FAIL'}")
    shutil.copyfile(args.report, args.out)
    if misses:
        say(f"FAIL {misses} bus corners miss a limit")
        return 1
    say(f"every bus passes at {', '.join(CORNERS)}, table in {args.table}")
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
