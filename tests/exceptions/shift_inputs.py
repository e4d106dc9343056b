#!/usr/bin/env python3
# Partition inputs that carry nothing while scan shifts

import argparse
import glob
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from scan_data_pins import ignores_data, read_liberty  # noqa: E402

ENABLES = {"scan cell": "scan_en", "clock gate": "test_mode"}


class Library:
    """Pin directions and the kind of every cell in the Liberty files."""

    def __init__(self, files):
        self.directions = {}
        self.kinds = {}
        self.functions = {}
        for path in files:
            self.read(read_liberty(path))

    def read(self, text):
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            name = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*(\w+)", body[pin.end():pin.end() + 400])
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            self.directions[name] = pins
            if "clock_gating_integrated_cell" in body:
                self.kinds[name] = "clock gate"
                table = re.search(r'statetable\s*\(\s*"([^"]+)"\s*,\s*"(\w+)"\s*\)\s*\{\s*\\?\s*table\s*:\s*"([^"]+)"',
                                  body)
                self.functions[name] = table.groups() if table else None
            elif re.search(r"\bff\s*\(|\blatch\s*\(|\bstatetable\s*\(", body):
                state = re.search(r'next_state\s*:\s*"([^"]+)"', body)
                self.kinds[name] = "scan cell" if name.startswith("SDF") else "register"
                self.functions[name] = state.group(1) if state else None
            else:
                self.kinds[name] = "logic"


def gate_ignores_enable(table):
    """With the test pin high the latch opens whenever the clock is low, whatever the enable holds."""
    if table is None:
        return False, "no state table"
    inputs, state, rows = table
    names = [name.strip() for name in inputs.split()]
    if names != ["CLK", "ENA", "SE"]:
        return False, f"state table over {names}"
    for row in rows.replace("\\", "").split(","):
        fields = [field.strip() for field in row.split(":")]
        if len(fields) != 3:
            continue
        values = fields[0].split()
        if len(values) != 3:
            return False, f"unread row '{row.strip()}'"
        clock, _, test = values
        if test in ("H", "-") and clock == "L" and fields[2] != "H":
            return False, f"row '{row.strip()}' closes the gate with the test pin high"
        if clock == "H" and fields[2] != "N":
            return False, f"row '{row.strip()}' changes state while the clock is high"
    return True, ""


def read_def(path):
    """Return the masters of the instances and the pins of every net."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    masters[unescape(statement[1])] = statement[2]
                else:
                    nets[unescape(statement[1])] = connections(statement)
            statement = []
    return masters, nets


def connections(words):
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    return pins


def unescape(name):
    return name.replace("\\", "")


def check(library, masters, nets, ports):
    """Follow each port forward to the registers and gates that it reaches."""
    by_pin = {}
    for net, pins in nets.items():
        for pin in pins:
            by_pin[pin] = net

    failures = []
    endpoints = {}
    cells_passed = set()
    for port in ports:
        frontier = [by_pin.get(("PIN", port))]
        if frontier[0] is None:
            failures.append(f"{port}: no net")
            continue
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                if instance == "PIN":
                    if pin != port:
                        failures.append(f"{port}: reaches output port {pin}")
                    continue
                master = masters.get(instance)
                directions = library.directions.get(master)
                if directions is None:
                    failures.append(f"{port}: reaches {instance} ({master}), a cell without a Liberty view")
                    continue
                if directions.get(pin) != "input":
                    continue
                kind = library.kinds[master]
                if kind == "logic":
                    cells_passed.add(instance)
                    for out_pin, direction in directions.items():
                        if direction == "output" and (instance, out_pin) in by_pin:
                            frontier.append(by_pin[(instance, out_pin)])
                elif (kind, pin) in (("scan cell", "D"), ("clock gate", "ENA")):
                    endpoints[(instance, pin)] = kind
                else:
                    failures.append(f"{port}: reaches pin {pin} of {instance} ({master}, {kind})")
    return endpoints, cells_passed, failures, by_pin


def trace_back(library, masters, nets, by_pin, instance, pin):
    """Follow a test pin back through buffers to the port that drives it."""
    net = by_pin.get((instance, pin))
    for _ in range(64):
        if net is None:
            return None
        drivers = [(name, driver_pin) for name, driver_pin in nets[net]
                   if name == "PIN" or library.directions.get(masters.get(name), {}).get(driver_pin) == "output"]
        if len(drivers) != 1:
            return None
        name, driver_pin = drivers[0]
        if name == "PIN":
            return driver_pin
        if not masters[name].startswith("BUF"):
            return None
        net = by_pin.get((name, "A"))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--port", default="phy_rx_data", help="bus whose bits are followed")
    parser.add_argument("--liberty", nargs="*")
    args = parser.parse_args()

    # Read the kit's sequential and logic libraries at one corner, every threshold
    files = args.liberty
    if not files:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        files = sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_*.lib*"))
    if not files:
        print("FAIL no Liberty file to read")
        return 1
    print(f"shift inputs: reading {len(files)} Liberty files")
    library = Library(files)

    print(f"shift inputs: reading {args.def_file}")
    masters, nets = read_def(args.def_file)
    ports = sorted(pin for pins in nets.values() for name, pin in pins
                   if name == "PIN" and re.fullmatch(rf"{re.escape(args.port)}\[\d+\]", pin))
    if not ports:
        print(f"FAIL no port {args.port}[*] in the layout")
        return 1

    # Follow every bit to its endpoints
    endpoints, passed, failures, by_pin = check(library, masters, nets, ports)
    print(f"shift inputs: {len(ports)} bits of {args.port} pass {len(passed)} logic cells "
          f"to {len(endpoints)} endpoints")

    # Hold each endpoint's test pin to its port, and each cell's function to its test pin
    masters_used = {}
    for (instance, pin), kind in sorted(endpoints.items()):
        masters_used[masters[instance]] = kind
        source = trace_back(library, masters, nets, by_pin, instance, "SE")
        if source != ENABLES[kind]:
            failures.append(f"{instance}: SE comes from {source or 'logic'}, not {ENABLES[kind]}")
    for master, kind in sorted(masters_used.items()):
        if kind == "scan cell":
            function = library.functions.get(master)
            ok, why = ignores_data(function) if function else (False, "no next_state function")
        else:
            ok, why = gate_ignores_enable(library.functions.get(master))
        print(f"shift inputs: {master} ({kind}): {'ignores' if ok else 'does not ignore'} "
              f"{'D' if kind == 'scan cell' else 'ENA'} with SE high")
        if not ok:
            failures.append(f"{master}: {why}")
    counts = {kind: sum(1 for value in endpoints.values() if value == kind) for kind in ENABLES}
    print(f"shift inputs: {counts['scan cell']} scan-cell data pins (SE on scan_en), "
          f"{counts['clock gate']} clock-gate enables (SE on test_mode)")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("PASS" if not failures else "FAIL",
          f"{args.port} reaches only pins that scan_en and test_mode make irrelevant while shifting")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
