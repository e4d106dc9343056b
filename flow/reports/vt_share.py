#!/usr/bin/env python3
# Threshold mix of each level

import argparse
import gzip
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TAG = "vt share"

SLVT_LIMIT = 35.0
LEVELS = ("xdb_slice", "alvar_xdb")
FAMILIES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def say(message):
    print(f"{TAG}: {message}", flush=True)


class Missing(Exception):
    pass


def results(build, level):
    return os.path.join(build, level, "results", "asap7", level, "base")


def default_layout(build, level):
    found = [os.path.join(results(build, level), name) for name in ("6_final.def", "6_final.v")]
    found = [path for path in found if os.path.exists(path)]
    if not found:
        raise Missing(f"{level}: no routed DEF or netlist in {results(build, level)}")
    return found[0]


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def def_masters(path):
    """The master of every component in a DEF."""
    masters = []
    inside = False
    with opener(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    if not inside:
        raise Missing(f"{path} has no COMPONENTS section")
    return masters


def verilog_masters(path, level):
    with opener(path) as handle:
        text = handle.read()
    body = re.search(rf"^module\s+{level}\b(.*?)^endmodule", text, re.M | re.S)
    if body is None:
        raise Missing(f"{path} holds no module {level}")
    return re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", body.group(1), re.M)


def mix(masters):
    """Cell counts by threshold family, with physical cells and macros counted apart."""
    counts = {name: 0 for name in FAMILIES.values()}
    physical = 0
    macros = {}
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = THRESHOLD_SUFFIX.search(master)
        if match is None:
            macros[master] = macros.get(master, 0) + 1
            continue
        counts[FAMILIES[match.group(1)]] += 1
    return counts, physical, macros


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells at each level.")
    parser.add_argument("levels", nargs="*", metavar="LEVEL=FILE",
                        help="a level and its routed DEF or netlist; both levels under --build by default")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    args = parser.parse_args()

    say(f"limit {SLVT_LIMIT:.0f}% SLVT of the standard cells at each level, fill, tap and decap cells left out")
    entries = [entry.split("=", 1) for entry in args.levels]
    misses = 0
    if not entries:
        entries = []
        for level in LEVELS:
            try:
                entries.append((level, default_layout(args.build, level)))
            except Missing as error:
                say(f"FAIL {error}")
                misses += 1

    print(f"\n  {'level':<11}{'cells':>8}{'RVT':>8}{'LVT':>8}{'SLVT':>8}{'SRAM':>6}{'SLVT %':>8}  result  file",
          flush=True)
    for entry in entries:
        if len(entry) != 2 or entry[0] not in LEVELS:
            say(f"FAIL cannot read {'='.join(entry)}: give LEVEL=FILE with LEVEL one of {', '.join(LEVELS)}")
            misses += 1
            continue
        level, path = entry
        try:
            if not os.path.exists(path):
                raise Missing(f"{level}: no file {path}")
            masters = def_masters(path) if ".def" in os.path.basename(path) else verilog_masters(path, level)
            counts, physical, macros = mix(masters)
        except (Missing, OSError, UnicodeDecodeError) as error:
            say(f"FAIL {error}")
            misses += 1
            continue
        cells = sum(counts.values())
        if cells == 0:
            say(f"FAIL {level}: no standard cell in {path}")
            misses += 1
            continue
        share = 100.0 * counts["SLVT"] / cells
        good = share <= SLVT_LIMIT
        misses += not good
        print(f"  {level:<11}{cells:>8}{counts['RVT']:>8}{counts['LVT']:>8}{counts['SLVT']:>8}{counts['SRAM']:>6}"
              f"{share:>8.1f}  {'PASS' if good else 'FAIL':<6}  {path}", flush=True)
        print(f"  {'':<11}RVT {100.0 * counts['RVT'] / cells:.1f}%, LVT {100.0 * counts['LVT'] / cells:.1f}%; "
              f"{physical} fill, tap and decap cells; macros: "
              + (", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "none"), flush=True)

    say(f"{'PASS' if misses == 0 else 'FAIL'}: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
