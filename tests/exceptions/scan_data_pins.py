#!/usr/bin/env python3
# Scan cells ignore D while scan_en is high

import argparse
import glob
import gzip
import itertools
import os
import re
import sys


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def scan_cells(text):
    """Yield (cell name, next_state) for every scan flop of a Liberty file."""
    for match in re.finditer(r"cell\s*\(\s*(\w+)\s*\)", text):
        name = match.group(1)
        if not name.startswith("SDF"):
            continue
        end = text.find("cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        state = re.search(r'next_state\s*:\s*"([^"]+)"', body)
        if state is None:
            raise SystemExit(f"FAIL {name}: no next_state function")
        yield name, state.group(1)


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b(not|and|or)\b|\b(\w+)\b",
                        lambda m: m.group(1) or f"values[{m.group(2)!r}]", expression)
    return eval(expression, {"values": values})


def ignores_data(function):
    names = sorted(set(re.findall(r"\b[A-Za-z]\w*\b", function)))
    for required in ("D", "SE", "SI"):
        if required not in names:
            return False, f"no {required} in {function}"
    others = [name for name in names if name not in ("D", "SE")]
    for combination in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, combination), SE=True)
        low = evaluate(function, dict(values, D=False))
        high = evaluate(function, dict(values, D=True))
        if low != high:
            return False, f"D changes the next state at {values}"
    return True, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="*")
    args = parser.parse_args()

    # Default to the kit's sequential libraries of every corner and threshold
    files = args.liberty
    if not files:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        files = sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib*"))
    if not files:
        print("FAIL no Liberty file to read")
        return 1

    failures = 0
    cells = 0
    for path in files:
        for name, function in scan_cells(read_liberty(path)):
            cells += 1
            ok, why = ignores_data(function)
            if not ok:
                failures += 1
                print(f"FAIL {os.path.basename(path)} {name}: {why}")
    if cells == 0:
        print("FAIL no scan cell found")
        return 1
    print(f"scan cells: {cells} read from {len(files)} files, {failures} whose D reaches the state with SE high")
    print("PASS" if failures == 0 else "FAIL", "scan data pins carry nothing while scan_en is high")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
