#!/usr/bin/env python3
# Base gates of an unchanged module

import argparse
import os
import re
import sys

import eco_logic

INVERTER = "INVx1_ASAP7_75t_R"


def say(message):
    print(f"held logic: {message}", flush=True)


def register_bits(netlist, pattern):
    """Registers whose RTL names fit the pattern, in the order of the RTL vector they form.

    Generate indexes come first and bits last, so g_pair[1].q[0] follows g_pair[0].q[15]."""
    regex = re.compile("^" + re.escape(pattern).replace(r"\*", r"(\d+)") + r"\[(\d+)\]$")
    found = []
    for name, instance in netlist.instances.items():
        if not eco_logic.is_flop(instance.master):
            continue
        match = regex.match(eco_logic.register_name(name))
        if match:
            found.append((tuple(int(index) for index in match.groups()), instance))
    if not found:
        raise ValueError(f"no register fits {pattern}")
    found.sort(key=lambda item: item[0])
    return [instance for _, instance in found]


def port(text):
    name, pattern = text.split("=", 1)
    return name, pattern


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the base synthesis, flat")
    parser.add_argument("--module", required=True)
    parser.add_argument("--input", required=True, type=port, help="PORT=REGISTERS whose outputs the module reads")
    parser.add_argument("--output", required=True, type=port, help="PORT=REGISTERS whose data pins it drives")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = eco_logic.read_library(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    netlist = eco_logic.read_verilog(arguments.netlist)
    netlist.index(library)
    input_name, input_pattern = arguments.input
    output_name, output_pattern = arguments.output
    sources = register_bits(netlist, input_pattern)
    sinks = register_bits(netlist, output_pattern)
    say(f"{arguments.module}: {len(sources)} bits from {input_pattern}, {len(sinks)} bits into {output_pattern}")

    # Name the base nets that the source registers drive
    renamed = {}
    inverted = []
    for bit, instance in enumerate(sources):
        if instance.pins.get("Q") is not None:
            renamed[instance.pins["Q"]] = f"{input_name}[{bit}]"
        if instance.pins.get("QN") is not None:
            renamed[instance.pins["QN"]] = f"{input_name}_n[{bit}]"
            inverted.append(bit)

    # Collect the gates between both register groups
    gates = []
    taken = set()
    seen = set()
    pending = [instance.pins["D"] for instance in sinks]
    while pending:
        net = pending.pop()
        if net in renamed or net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise ValueError(f"{net} reaches a port or an undriven net, outside {input_pattern}")
        instance = netlist.instances[driver[0]]
        if eco_logic.is_flop(instance.master) or eco_logic.is_clock_gate(instance.master):
            raise ValueError(f"{net} comes from {instance.name}, outside {input_pattern}")
        if instance.name not in taken:
            taken.add(instance.name)
            gates.append(instance)
        cell = library.get(instance.master)
        inputs = cell.inputs if cell is not None else []
        pending.extend(instance.pins[pin] for pin in inputs if instance.pins.get(pin) is not None)
    gates.sort(key=lambda gate: gate.name)
    say(f"{len(gates)} gates")

    # Number the inner nets
    def local(net):
        if net not in renamed:
            renamed[net] = f"n{len(renamed)}"
        return renamed[net]

    # Write the module, with an inverter for each inverted register output
    width = len(sources)
    body = []
    for number, gate in enumerate(gates):
        pins = ", ".join(f".{pin}({local(net)})" for pin, net in sorted(gate.pins.items()) if net is not None)
        body.append(f"  {gate.master} g{number} ({pins});")
    inner = sorted({name for name in renamed.values() if re.match(r"n\d+$", name)}, key=lambda name: int(name[1:]))
    lines = [f"// {arguments.module} as the base synthesis built it", "",
             f"module {arguments.module} ({input_name}, {output_name});",
             f"  input [{width - 1}:0] {input_name};",
             f"  output [{len(sinks) - 1}:0] {output_name};",
             f"  wire [{width - 1}:0] {input_name}_n;"]
    lines += [f"  wire {name};" for name in inner]
    lines.append("")
    for bit in inverted:
        lines.append(f"  {INVERTER} i{bit} (.A({input_name}[{bit}]), .Y({input_name}_n[{bit}]));")
    lines += body
    for bit, instance in enumerate(sinks):
        lines.append(f"  assign {output_name}[{bit}] = {local(instance.pins['D'])};")
    lines += ["", "endmodule", ""]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"held logic: {error}", file=sys.stderr)
        sys.exit(1)
