#!/usr/bin/env python3
# Metal-only ECO plan

import argparse
import itertools
import json
import os
import random
import re
import shlex
import subprocess
import sys

import eco_logic

SPARE_PREFIX = "spare_"
PATCH_TYPES = {
    "INVx1_ASAP7_75t_R": ("A",),
    "BUFx2_ASAP7_75t_R": ("A",),
    "NAND2x1_ASAP7_75t_R": ("A", "B"),
    "NOR2x1_ASAP7_75t_R": ("A", "B"),
    "AOI21x1_ASAP7_75t_R": ("A1", "A2", "B"),
    "OAI21x1_ASAP7_75t_R": ("A1", "A2", "B"),
}
RANDOM_WIDTH = 4096
EXHAUSTIVE_LIMIT = 16
CONE_DEPTH = 30
GATE_SOURCE_LIMIT = 12
GATE_SEEDS = (41, 42, 43)


def say(message):
    print(f"metal eco: {message}", flush=True)


def read_spares(def_path):
    """Spare instances of the base layout with their masters and places, from its DEF."""
    spares = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1).startswith(SPARE_PREFIX):
                spares[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not spares:
        raise ValueError(f"{def_path}: no instance named {SPARE_PREFIX}*")
    return spares


def free_spares(spares, base):
    """The spares that an earlier ECO left unused: every input on a tie cell and no load on the output."""
    free = {}
    for name, info in spares.items():
        instance = base.netlist.instances.get(name)
        if instance is None:
            raise ValueError(f"spare {name} of the DEF is not in the netlist")
        if instance.master not in PATCH_TYPES:
            continue
        tied = True
        for pin in PATCH_TYPES[instance.master]:
            driver = base.netlist.driver.get(instance.pins.get(pin))
            if driver is None or base.netlist.instances[driver[0]].master not in eco_logic.TIE_CELLS:
                tied = False
        output = instance.pins.get("Y")
        if tied and (output is None or not base.netlist.loads.get(output)):
            free[name] = info
    return free


def read_places(def_path):
    """Every component's place, for choosing the spares nearest to the patched nets."""
    places = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


class Side:
    """One netlist with its logic."""

    def __init__(self, path, library, held):
        self.netlist = eco_logic.read_verilog(path)
        self.logic = eco_logic.Logic(self.netlist, library, held)
        self.library = library

    def cone(self, net):
        """Sources (ports and register outputs) and nets of a net's combinational fan-in."""
        sources = set()
        nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current is None or current in nets:
                continue
            nets.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None:
                sources.add(current)
                continue
            instance = self.netlist.instances[driver[0]]
            if (eco_logic.is_flop(instance.master) or eco_logic.is_clock_gate(instance.master)
                    or instance.master in eco_logic.TIE_CELLS):
                sources.add(current)
                continue
            for pin in self.library[instance.master].inputs:
                stack.append(instance.pins.get(pin))
        return sources, nets

    def source_name(self, net):
        """A source net by the name that both netlists share: a port, or a register."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("port", net)
        instance = self.netlist.instances[driver[0]]
        if eco_logic.is_flop(instance.master):
            return ("register", eco_logic.register_name(instance.name))
        return ("cell", instance.master)

    def source_net(self, kind, name):
        if kind == "port":
            return name
        return self.logic.registers[name].pins["QN"]


def shared_sources(base, new, width, seed):
    """The same random values on both sides for every port and register that both have."""
    generator = random.Random(seed)
    mask = (1 << width) - 1
    base_values = {}
    new_values = {}
    registers = sorted(set(base.logic.registers) | set(new.logic.registers))
    for name in registers:
        value = generator.getrandbits(width)
        for side, values in ((base, base_values), (new, new_values)):
            output = side.logic.registers[name].pins.get("QN") if name in side.logic.registers else None
            if output is not None:
                values[output] = value ^ mask
    for port in sorted(set(base.netlist.inputs) | set(new.netlist.inputs)):
        if port in base.logic.held:
            continue
        value = generator.getrandbits(width)
        base_values[port] = value
        new_values[port] = value
    return base_values, new_values


def clock_gates(side):
    return {name: instance for name, instance in side.netlist.instances.items()
            if eco_logic.is_clock_gate(instance.master)}


def gate_enable(instance, values):
    return values.get(instance.pins.get("ENA"), 0) | values.get(instance.pins.get("SE"), 0)


def compare_points(base, new, ignored_outputs, width, seed, base_values=None):
    """Clock gates, registers and outputs whose next value differs between the netlists on random inputs.

    A register whose data function is the same on both sides and whose clock gate's enable changes is
    covered by that gate.
    """
    base_sources, new_sources = shared_sources(base, new, width, seed)
    if base_values is None:
        base_values = base.logic.evaluate(base_sources, width)
    new_values = new.logic.evaluate(new_sources, width)
    changed = []
    common = sorted(set(base.logic.registers) & set(new.logic.registers))
    members = {}
    for name in common:
        gate = base.logic.clock_gate(base.logic.registers[name].pins.get("CLK"))
        if gate is not None:
            members.setdefault(gate.name, []).append(name)

    def same_data(name):
        return (base_values.get(base.logic.registers[name].pins.get("D"), 0)
                == new_values.get(new.logic.registers[name].pins.get("D"), 0))

    # A gate counts alone only where every register behind it keeps its data function, since a new
    # data function also changes the enable of a bank that loads on change
    base_gates = clock_gates(base)
    new_gates = clock_gates(new)
    changed_gates = set()
    for name in sorted(set(base_gates) & set(new_gates)):
        if gate_enable(base_gates[name], base_values) != gate_enable(new_gates[name], new_values):
            if all(same_data(register) for register in members.get(name, [])):
                changed.append(("gate", name))
                changed_gates.add(name)
    for name in common:
        if base.logic.register_next(name, base_values, width) != new.logic.register_next(name, new_values, width):
            gate = base.logic.clock_gate(base.logic.registers[name].pins.get("CLK"))
            if gate is not None and gate.name in changed_gates:
                continue
            changed.append(("register", name))
    for port in new.netlist.outputs:
        if any(re.fullmatch(pattern, port) for pattern in ignored_outputs):
            continue
        if base_values.get(port) != new_values.get(port):
            changed.append(("output", port))
    return changed


def exhaustive_patterns(count):
    width = 1 << count
    patterns = []
    for index in range(count):
        value = 0
        for row in range(width):
            if (row >> index) & 1:
                value |= 1 << row
        patterns.append(value)
    return patterns, width


def truth_tables(side, sources, support, width, seed):
    """Every net's value with the support nets walking through all their combinations."""
    generator = random.Random(seed)
    values = {}
    for name, instance in side.logic.registers.items():
        if instance.pins.get("QN") is not None:
            values[instance.pins["QN"]] = generator.getrandbits(width)
    for port in side.netlist.inputs:
        if port not in side.logic.held:
            values[port] = generator.getrandbits(width)
    for net, pattern in zip(support, sources):
        values[net] = pattern
    return side.logic.evaluate(values, width)


def fanout_ends(side, pin, limit=2000):
    """Register data pins, clock-gate enables and outputs that a load pin reaches through logic."""
    instance_name, pin_name = pin
    ends = set()
    stack = [(instance_name, pin_name)]
    seen = set()
    while stack:
        name, pin_name = stack.pop()
        if (name, pin_name) in seen:
            continue
        seen.add((name, pin_name))
        if len(seen) > limit:
            return None
        instance = side.netlist.instances[name]
        if eco_logic.is_flop(instance.master) or eco_logic.is_clock_gate(instance.master):
            ends.add((name, pin_name))
            continue
        cell = side.library.get(instance.master)
        for output in cell.outputs:
            net = instance.pins.get(output)
            if net is None:
                continue
            if net in side.netlist.outputs:
                ends.add(("port", net))
            for load in side.netlist.loads.get(net, []):
                stack.append(load)
    return ends


def only_from(side, support):
    """Nets whose whole fan-in lies in the support: constants and the support nets themselves."""
    inside = set(support) | {"1'b0", "1'b1"}
    for instance in side.netlist.instances.values():
        if instance.master in eco_logic.TIE_CELLS:
            inside.update(net for net in instance.pins.values() if net is not None)
    for name in side.logic.order:
        instance = side.netlist.instances[name]
        cell = side.library[instance.master]
        if all(instance.pins.get(pin) in inside for pin in cell.inputs):
            inside.update(instance.pins.get(pin) for pin in cell.outputs if instance.pins.get(pin))
    return inside - {"1'b0", "1'b1"}


TWO_INPUT = (("NAND2x1_ASAP7_75t_R", lambda a, b, m: (a & b) ^ m),
             ("NOR2x1_ASAP7_75t_R", lambda a, b, m: (a | b) ^ m))


def cheap_forms(target, candidates, mask):
    """The cheapest form of the target from existing nets with at most three spare gates, or None.

    Each existing net comes as it is or through an inverter, and a form is that net alone or one
    two-input gate on two of them, with or without an inverter after it. Returns the cell count and a
    function that adds the gates to a list and gives the net of the result.
    """
    pool = {}
    for net, value in candidates:
        pool.setdefault(value, (0, net, False))
    for net, value in candidates:
        pool.setdefault(value ^ mask, (1, net, True))

    def leaf(entry, gates, namer):
        cost, net, inverted = entry
        if not inverted:
            return net
        output = namer()
        gates.append({"master": "INVx1_ASAP7_75t_R", "inputs": [net], "output": output})
        return output

    if target in pool:
        entry = pool[target]
        return entry[0], lambda gates, namer: leaf(entry, gates, namer)
    best = None
    entries = list(pool.items())
    for index, (value_a, entry_a) in enumerate(entries):
        for value_b, entry_b in entries[index + 1:]:
            cost = entry_a[0] + entry_b[0] + 1
            if best is not None and cost >= best[0]:
                continue
            for master, function in TWO_INPUT:
                result = function(value_a, value_b, mask)
                for inverted in (False, True):
                    if (result ^ (mask if inverted else 0)) != target:
                        continue
                    total = cost + (1 if inverted else 0)
                    if best is None or total < best[0]:
                        best = (total, entry_a, entry_b, master, inverted)
    if best is None or best[0] > 2:
        deeper = two_levels(target, candidates, pool, mask)
        if deeper is not None and (best is None or deeper[0] < best[0]):
            return deeper
    if best is None or best[0] > 3:
        return None
    total, entry_a, entry_b, master, inverted = best

    def build(gates, namer):
        net_a = leaf(entry_a, gates, namer)
        net_b = leaf(entry_b, gates, namer)
        output = namer()
        gates.append({"master": master, "inputs": [net_a, net_b], "output": output})
        if inverted:
            final = namer()
            gates.append({"master": "INVx1_ASAP7_75t_R", "inputs": [output], "output": final})
            return final
        return output

    return total, build


def two_levels(target, candidates, pool, mask):
    """A gate on an existing net and on a gate of two existing nets, with an inverter where needed."""
    first = {}
    leaves = [(net, value) for net, value in candidates]
    for (net_a, value_a), (net_b, value_b) in itertools.combinations(leaves, 2):
        for master, function in TWO_INPUT:
            first.setdefault(function(value_a, value_b, mask), (master, net_a, net_b))
    best = None
    for inverted in (False, True):
        wanted = target ^ (mask if inverted else 0)
        for master, function in TWO_INPUT:
            # NAND2 gives wanted when x & y == ~wanted, NOR2 when x | y == ~wanted
            needed = wanted ^ mask
            for value_y, entry_y in pool.items():
                if master.startswith("NAND2") and needed & ~value_y & mask:
                    continue
                if master.startswith("NOR2") and value_y & ~needed & mask:
                    continue
                for value_x, recipe in first.items():
                    if function(value_x, value_y, mask) != wanted:
                        continue
                    cost = 2 + entry_y[0] + (1 if inverted else 0)
                    if best is None or cost < best[0]:
                        best = (cost, recipe, entry_y, master, inverted)
                    break
    if best is None:
        return None
    cost, recipe, entry_y, master, inverted = best

    def build(gates, namer):
        inner = namer()
        gates.append({"master": recipe[0], "inputs": [recipe[1], recipe[2]], "output": inner})
        net_y = entry_y[1]
        if entry_y[2]:
            net_y = namer()
            gates.append({"master": "INVx1_ASAP7_75t_R", "inputs": [entry_y[1]], "output": net_y})
        output = namer()
        gates.append({"master": master, "inputs": [inner, net_y], "output": output})
        if inverted:
            final = namer()
            gates.append({"master": "INVx1_ASAP7_75t_R", "inputs": [output], "output": final})
            return final
        return output

    return cost, build


def verilog_expression(function_text, pins):
    text = function_text
    for pin in sorted(pins, key=len, reverse=True):
        text = re.sub(rf"\b{pin}\b", pins[pin], text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cone_module(side, outputs, support, path):
    """The new netlist's cone of the given nets as plain assignments, cut at the support."""
    names = {}
    for index, net in enumerate(support):
        names[net] = f"in_{index}"
    lines = []
    stack = list(outputs)
    done = set(support)
    order = []
    while stack:
        net = stack[-1]
        if net in done:
            stack.pop()
            continue
        driver = side.netlist.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} leaves the cone at no source")
        instance = side.netlist.instances[driver[0]]
        cell = side.library[instance.master]
        pending = [instance.pins.get(pin) for pin in cell.inputs if instance.pins.get(pin) not in done]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        done.add(net)
        order.append((net, instance, cell, driver[1]))
    for count, (net, instance, cell, output) in enumerate(order):
        names.setdefault(net, f"w_{count}")
    for net, instance, cell, output in order:
        pins = {pin: names[instance.pins.get(pin)] for pin in cell.inputs}
        lines.append(f"  assign {names[net]} = {verilog_expression(cell.functions_text[output], pins)};")
    ports = [f"input logic {names[net]}" for net in support]
    ports += [f"output logic out_{index}" for index in range(len(outputs))]
    wires = [f"  logic {names[net]};" for net, _, _, _ in order]
    body = [f"  assign out_{index} = {names[net]};" for index, net in enumerate(outputs)]
    with open(path, "w") as handle:
        handle.write("module patch (\n  " + ",\n  ".join(ports) + "\n);\n")
        handle.write("\n".join(wires + lines + body) + "\nendmodule\n")


def read_patch(path, library):
    """Gates of the synthesized patch, each as (master, input nets, output net)."""
    netlist = eco_logic.read_verilog(path)
    gates = []
    for instance in netlist.instances.values():
        if instance.master not in PATCH_TYPES:
            raise ValueError(f"{path}: {instance.master} is not a spare type")
        inputs = [instance.pins[pin] for pin in PATCH_TYPES[instance.master]]
        output = instance.pins["Y"]
        gates.append((instance.master, inputs, output))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--base-def", required=True, help="routed DEF of the base")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--synthesize", required=True, help="command that maps a patch module onto spare types")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--ignore-outputs", nargs="*", default=[r"scan_out\[\d+\]"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--synth", help="the base's synthesized netlist, to write with the same patch")
    parser.add_argument("--net-prefix", default="eco_net_", help="prefix of the new nets, which an earlier ECO may not use")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    library = eco_logic.read_library(arguments.flow_home)
    held = {}
    for word in arguments.hold:
        name, value = word.split("=")
        held[name] = int(value)
    say(f"reading {arguments.base} and {arguments.new}")
    base = Side(arguments.base, library, held)
    new = Side(arguments.new, library, held)
    only_base = sorted(name for name in set(base.logic.registers) - set(new.logic.registers)
                       if not name.startswith(SPARE_PREFIX))
    only_new = sorted(set(new.logic.registers) - set(base.logic.registers))
    if only_base or only_new:
        raise SystemExit(f"metal eco: registers differ by name: base only {only_base[:10]}, new only {only_new[:10]}")

    # Find what the new RTL changes
    changed = compare_points(base, new, arguments.ignore_outputs, RANDOM_WIDTH, 1)
    say(f"{len(changed)} changed points: {', '.join(name for _, name in changed)}")
    if not changed:
        raise SystemExit("metal eco: the new netlist equals the base; nothing to do")
    if any(kind not in ("register", "gate") for kind, _ in changed):
        raise SystemExit("metal eco: only registers' next states and clock gates' enables can be patched")
    changed_gates = [name for kind, name in changed if kind == "gate"]

    # Group the changed registers by the support of their new data functions
    plans = []
    for register in [name for kind, name in changed if kind == "register"]:
        new_data = new.logic.registers[register].pins["D"]
        base_data = base.logic.registers[register].pins["D"]
        new_sources, _ = new.cone(new_data)
        keys = sorted(new.source_name(net) for net in new_sources)
        if any(kind == "cell" for kind, _ in keys):
            raise SystemExit(f"metal eco: {register}: its new cone starts at a cell that is not a register")
        if len(keys) > EXHAUSTIVE_LIMIT:
            raise SystemExit(f"metal eco: {register}: {len(keys)} sources, more than {EXHAUSTIVE_LIMIT}")
        gate_base = base.logic.clock_gate(base.logic.registers[register].pins["CLK"])
        plans.append({"register": register, "keys": keys, "new_data": new_data, "base_data": base_data,
                      "gate": gate_base.name if gate_base else None})

    patch_gates = []
    moves = []
    net_count = itertools.count()

    def namer():
        return f"{arguments.net_prefix}{next(net_count)}"

    taken = [net for net in base.netlist.driver if net.startswith(arguments.net_prefix)]
    if taken:
        raise SystemExit(f"metal eco: the base already has nets named {arguments.net_prefix}*: {taken[:3]}")

    synthesized = []
    for plan in plans:
        keys = plan["keys"]
        patterns, width = exhaustive_patterns(len(keys))
        mask = (1 << width) - 1
        base_support = [base.source_net(kind, name) for kind, name in keys]
        new_support = [new.source_net(kind, name) for kind, name in keys]
        base_values = truth_tables(base, patterns, base_support, width, 7)
        new_values = truth_tables(new, patterns, new_support, width, 7)
        target = new_values[plan["new_data"]]
        old = base_values[plan["base_data"]]
        plan.update(target=target, base_support=base_support, new_support=new_support, mask=mask)

        # Existing nets that depend on the support alone, and those that carry the old function
        candidates = [(net, base_values[net]) for net in sorted(only_from(base, base_support))]
        copies = {net: False for net, value in candidates if value == old}
        copies.update({net: True for net, value in candidates if value == old ^ mask})
        say(f"{plan['register']}: {len(keys)} sources, {len(candidates)} nets of them alone, old function on "
            f"{', '.join(net + (' inverted' if flip else '') for net, flip in sorted(copies.items()))}")

        # Loads that must see the new function: those that end only at this register or its clock gate
        # An inverter or buffer between two copies moves with its output's loads instead.
        allowed = {base.logic.registers[plan["register"]].name}
        if plan["gate"]:
            allowed.add(plan["gate"])
        for net, inverted in sorted(copies.items()):
            for load in base.netlist.loads.get(net, []):
                instance = base.netlist.instances[load[0]]
                outputs = [instance.pins.get(pin) for pin in base.library.get(instance.master, eco_logic.Cell("")).outputs]
                if outputs and all(output in copies for output in outputs):
                    continue
                ends = fanout_ends(base, load)
                if ends is None:
                    raise SystemExit(f"metal eco: fan-out of {load} too large to trace")
                ends_named = {name for name, _ in ends}
                if ends_named <= allowed:
                    moves.append({"load": list(load), "from": net, "inverted": inverted,
                                  "register": plan["register"]})
                else:
                    say(f"  {load[0]}/{load[1]} on {net} keeps the old function: it also reaches "
                        f"{sorted(ends_named - allowed)[:3]}")
        polarities = {move["inverted"] for move in moves if move["register"] == plan["register"]}
        if not polarities:
            raise SystemExit(f"metal eco: {plan['register']}: no load to move")

        # The cheapest form from existing nets, else a patch synthesized from the sources
        direct = cheap_forms(target, candidates, mask)
        inverse = cheap_forms(target ^ mask, candidates, mask)
        options = []
        if direct is not None:
            options.append((direct[0] + (1 if True in polarities else 0), "direct"))
        if inverse is not None:
            options.append((inverse[0] + (1 if False in polarities else 0), "inverse"))
        if direct is not None and inverse is not None:
            options.append((direct[0] + inverse[0], "both"))
        if not options:
            synthesized.append(plan)
            continue
        cost, choice = min(options)
        gates = []
        if choice in ("direct", "both"):
            plan["output"] = direct[1](gates, namer)
        if choice in ("inverse", "both"):
            plan["inverse"] = inverse[1](gates, namer)
        if False in polarities and "output" not in plan:
            plan["output"] = namer()
            gates.append({"master": "INVx1_ASAP7_75t_R", "inputs": [plan["inverse"]], "output": plan["output"]})
        if True in polarities and "inverse" not in plan:
            plan["inverse"] = namer()
            gates.append({"master": "INVx1_ASAP7_75t_R", "inputs": [plan["output"]], "output": plan["inverse"]})
        patch_gates.extend(gates)
        say(f"  new function from existing nets with {len(gates)} spare cells")

    # Synthesize the remaining functions together, so that they share their decoding
    if synthesized:
        support = []
        for plan in synthesized:
            for net in plan["new_support"]:
                if net not in support:
                    support.append(net)
        outputs = [plan["new_data"] for plan in synthesized]
        patch_source = os.path.join(arguments.out, "patch.sv")
        patch_netlist = os.path.join(arguments.out, "patch.v")
        cone_module(new, outputs, support, patch_source)
        command = shlex.split(arguments.synthesize) + [f"in={patch_source}", f"out={patch_netlist}",
                                                       f"cells={' '.join(PATCH_TYPES)}"]
        say(f"mapping {len(outputs)} functions of {len(support)} sources onto spare types")
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(arguments.out, "patch_synthesis.log"), "w") as handle:
            handle.write(result.stdout)
        if result.returncode != 0 or not os.path.exists(patch_netlist):
            print(result.stdout[-2000:])
            raise SystemExit("metal eco: the patch did not synthesize")
        gates = read_patch(patch_netlist, library)
        names = {}
        new_to_base = {}
        for plan in synthesized:
            for new_net, base_net in zip(plan["new_support"], plan["base_support"]):
                new_to_base[new_net] = base_net
        for index, net in enumerate(support):
            names[f"in_{index}"] = new_to_base[net]
        for master, inputs, output in gates:
            if output not in names:
                names[output] = namer()
        for master, inputs, output in gates:
            patch_gates.append({"master": master, "inputs": [names.get(net, net) for net in inputs],
                                "output": names[output]})
        for index, plan in enumerate(synthesized):
            plan["output"] = names[f"out_{index}"]
            if any(move["inverted"] for move in moves if move["register"] == plan["register"]):
                plan["inverse"] = namer()
                patch_gates.append({"master": "INVx1_ASAP7_75t_R", "inputs": [plan["output"]],
                                    "output": plan["inverse"]})
        say(f"  {len(gates)} spare cells from the synthesized patch")

    # Patch each changed clock gate's enable as a function of its old enable and the added sources
    gate_plans = []
    for gate_name in changed_gates:
        gate_plans.append(gate_patch(base, new, gate_name, arguments, namer, patch_gates))

    edits = []
    for plan in gate_plans:
        edits.append({"instance": plan["gate"], "pin": "ENA", "from": plan["old"], "to": plan["output"]})
    for move in moves:
        plan = next(plan for plan in plans if plan["register"] == move["register"])
        net = plan["inverse"] if move["inverted"] else plan["output"]
        edits.append({"instance": move["load"][0], "pin": move["load"][1], "from": move["from"], "to": net})

    verify(base, new, patch_gates, edits, plans, gate_plans, arguments, library)

    # Put each gate on the nearest free spare of its type
    spares = free_spares(read_spares(arguments.base_def), base)
    say(f"{len(spares)} free spare logic cells in the base")
    places = read_places(arguments.base_def)
    assignment = assign_spares(patch_gates, edits, spares, places, base)
    plan_path = os.path.join(arguments.out, "plan.json")
    with open(plan_path, "w") as handle:
        json.dump({"changed": [name for _, name in changed], "gates": assignment, "edits": edits,
                   "enables": [{key: plan[key] for key in ("gate", "old", "sources", "output")} for plan in gate_plans]},
                  handle, indent=1)
    write_tcl(assignment, edits, spares, os.path.join(arguments.out, "edits.tcl"))
    say(f"{len(assignment)} spare cells and {len(edits)} moved pins, plan in {plan_path}")

    # The base's synthesized netlist with the same patch, for the equivalence against the layout
    if arguments.synth:
        path = os.path.join(arguments.out, "patched_synth.v")
        patch_netlist_text(arguments.synth, assignment, edits, path, library, base.netlist, arguments.net_prefix)
        patched = Side(path, library, held)
        left = compare_points(patched, new, arguments.ignore_outputs, RANDOM_WIDTH, 31)
        if left:
            raise SystemExit(f"metal eco: the patched synthesized netlist differs from the new one at {left[:5]}")
        say(f"wrote {path}: the base's synthesized netlist with the patch on cells named as its spares")


def map_patch(arguments, source, tag):
    """Gates of a patch module mapped onto the spare types by the synthesis command."""
    netlist = os.path.join(arguments.out, f"{tag}.v")
    command = shlex.split(arguments.synthesize) + [f"in={source}", f"out={netlist}", f"cells={' '.join(PATCH_TYPES)}"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(arguments.out, f"{tag}_synthesis.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-2000:])
        raise SystemExit(f"metal eco: the patch {source} did not synthesize")
    return netlist


def gate_samples(base, new, keys, seed):
    """Net values on both sides with the keys walking through all their combinations, the rest random."""
    base_sources, new_sources = shared_sources(base, new, RANDOM_WIDTH, seed)
    for index, key in enumerate(keys):
        pattern = 0
        for row in range(RANDOM_WIDTH):
            if (row >> index) & 1:
                pattern |= 1 << row
        base_sources[base.source_net(*key)] = pattern
        new_sources[new.source_net(*key)] = pattern
    return base.logic.evaluate(base_sources, RANDOM_WIDTH), new.logic.evaluate(new_sources, RANDOM_WIDTH)


def enable_table(base, new, keys, old, target):
    """The new enable by old enable and key values, over every sample; None where a row disagrees.

    Row r of the table holds the old enable in bit 0 and key i in bit i + 1. Returns the table as a
    dictionary of the rows seen and the count of rows seen with both values.
    """
    width = len(keys)
    rows = {}
    conflicts = set()
    for seed in GATE_SEEDS:
        base_values, new_values = gate_samples(base, new, keys, seed)
        old_bits = base_values.get(old, 0)
        new_bits = new_values.get(target, 0)
        for sample in range(RANDOM_WIDTH):
            row = (((sample & ((1 << width) - 1)) << 1) | ((old_bits >> sample) & 1))
            value = (new_bits >> sample) & 1
            if rows.setdefault(row, value) != value:
                conflicts.add(row)
    return rows, len(conflicts)


def shared_nets(base, keys, condition):
    """Existing nets that carry a function of the sources with fewer loads on the sources, or None.

    condition is the function as a list over all combinations of the sources. Nets that the base forms
    from the sources alone replace the sources that they depend on, as long as the function stays a
    function of the nets read; the replacement that leaves the fewest nets is taken first. A source
    that is then still read from its register takes a buffered copy where the base has one.
    """
    support = [base.source_net(*key) for key in keys]
    patterns, width = exhaustive_patterns(len(keys))
    values = truth_tables(base, patterns, support, width, 7)
    mask = (1 << width) - 1
    ties = set()
    for instance in base.netlist.instances.values():
        if instance.master in eco_logic.TIE_CELLS:
            ties.update(net for net in instance.pins.values() if net is not None)

    def depends(value):
        found = set()
        for index in range(len(keys)):
            for row in range(width):
                if not row >> index & 1 and (value >> row & 1) != (value >> (row | 1 << index) & 1):
                    found.add(index)
                    break
        return frozenset(found)

    def is_function(nets):
        seen = {}
        for row in range(width):
            index = tuple((values[net] >> row) & 1 for net in nets)
            if seen.setdefault(index, condition[row]) != condition[row]:
                return False
        return True

    candidates = {}
    for net in only_from(base, support):
        value = values.get(net, 0)
        if net in ties or net in support or value in (0, mask):
            continue
        driver = base.netlist.driver.get(net)
        if driver is None or net in base.netlist.outputs or eco_logic.is_flop(base.netlist.instances[driver[0]].master):
            continue
        candidates[net] = depends(value)
    current = {net: frozenset([index]) for index, net in enumerate(support)}

    # Replace groups of sources by one net
    while True:
        best = None
        for net, covered in sorted(candidates.items()):
            if len(covered) < 2 or net in current:
                continue
            trial = [name for name, dependence in current.items() if not dependence <= covered] + [net]
            if len(trial) < len(current) and is_function(trial):
                load = len(base.netlist.loads.get(net, []))
                if best is None or (len(trial), load) < (len(best[0]), best[1]):
                    best = (trial, load)
        if best is None:
            break
        current = {name: (current.get(name) or candidates[name]) for name in best[0]}

    # Take a buffered copy of a source that is still read from its register
    for index, net in enumerate(support):
        if net not in current:
            continue
        copies = sorted((len(base.netlist.loads.get(name, [])), name) for name, covered in candidates.items()
                        if covered == frozenset([index]) and values[name] == values[net])
        if copies:
            del current[net]
            current[copies[0][1]] = frozenset([index])
    nets = sorted(current)
    if nets == sorted(support):
        return None
    if not is_function(nets):
        raise SystemExit("metal eco: the chosen nets do not carry the enable's condition")
    return nets, [values[net] for net in nets]


def gate_patch(base, new, gate_name, arguments, namer, patch_gates):
    """The new enable of a changed clock gate as a function of its old enable and the fewest sources.

    The sources that the new enable reads and the old one does not are taken first, and sources that
    both read are added one at a time, each time the one that leaves the fewest disagreeing rows, until
    the new enable is a function of the old one and the sources. Rows that random inputs never reach with
    the old enable low are set low, so that the new enable implies the old one there.
    """
    base_gate = base.netlist.instances[gate_name]
    new_gate = new.netlist.instances[gate_name]
    old = base_gate.pins.get("ENA")
    target = new_gate.pins.get("ENA")
    new_keys = {new.source_name(net) for net in new.cone(target)[0]}
    old_keys = {base.source_name(net) for net in base.cone(old)[0]}
    if any(kind == "cell" for kind, _ in new_keys | old_keys):
        raise SystemExit(f"metal eco: {gate_name}: an enable starts at a cell that is not a register")
    held = set(base.logic.held)
    keys = sorted(key for key in new_keys - old_keys if key[1] not in held)
    shared = sorted(key for key in new_keys & old_keys if key[1] not in held)
    say(f"{gate_name}: enable reads {len(new_keys)} sources, {len(keys)} of them new: "
        f"{', '.join(name for _, name in keys)}")
    rows, conflicts = enable_table(base, new, keys, old, target)
    while conflicts:
        if len(keys) >= GATE_SOURCE_LIMIT:
            raise SystemExit(f"metal eco: {gate_name}: no function of the old enable and {GATE_SOURCE_LIMIT} sources")
        trials = []
        for key in shared:
            if key in keys:
                continue
            trial_rows, trial_conflicts = enable_table(base, new, keys + [key], old, target)
            trials.append((trial_conflicts, key, trial_rows))
        if not trials:
            raise SystemExit(f"metal eco: {gate_name}: the new enable is no function of its sources")
        conflicts, key, rows = min(trials)
        keys.append(key)
        say(f"  adding {key[1]}: {conflicts} disagreeing rows left")

    size = 1 << (len(keys) + 1)
    table = []
    for row in range(size):
        if row in rows:
            table.append(rows[row])
        elif row & 1:
            raise SystemExit(f"metal eco: {gate_name}: row {row} with the old enable high was never reached")
        else:
            table.append(0)
    inputs = [old] + [base.source_net(*key) for key in keys]

    # Read existing nets in place of the sources where they can
    # Each source that a patch gate reads is one more load, and often wire, on a register's output,
    # which may drive a tight path of its own. Where the new enable is the old one ANDed with a function
    # of the sources, a net that the base already forms from several sources, or a buffered copy of
    # one, serves in their place.
    if not any(table[row] for row in range(0, size, 2)):
        condition = [table[(row << 1) | 1] for row in range(1 << len(keys))]
        chosen = shared_nets(base, keys, condition)
        if chosen is not None:
            nets, values = chosen
            width = 1 << len(keys)
            size = 1 << (len(nets) + 1)
            table = [0] * size
            for row in range(width):
                index = sum(((values[position] >> row) & 1) << position for position in range(len(nets)))
                table[(index << 1) | 1] = condition[row]
            inputs = [old] + nets
            say(f"  reading {len(nets)} existing nets: {', '.join(nets)}")
    source = os.path.join(arguments.out, f"enable_{len(os.listdir(arguments.out))}.sv")
    ports = [f"input logic in_{index}" for index in range(len(inputs))] + ["output logic out_0"]
    bits = "".join(str(value) for value in reversed(table))
    address = ", ".join(f"in_{index}" for index in reversed(range(len(inputs))))
    with open(source, "w") as handle:
        handle.write("module patch (\n  " + ",\n  ".join(ports) + "\n);\n")
        handle.write(f"  localparam logic [{size - 1}:0] TABLE = {size}'b{bits};\n")
        handle.write(f"  assign out_0 = TABLE[{{{address}}}];\nendmodule\n")
    say(f"  mapping the enable of {len(inputs)} inputs onto spare types")
    gates = read_patch(map_patch(arguments, source, os.path.splitext(os.path.basename(source))[0]), base.library)
    names = {f"in_{index}": net for index, net in enumerate(inputs)}
    for master, gate_inputs, output in gates:
        if output not in names:
            names[output] = namer()
    for master, gate_inputs, output in gates:
        patch_gates.append({"master": master, "inputs": [names.get(net, net) for net in gate_inputs],
                            "output": names[output]})
    if "out_0" not in names:
        raise SystemExit(f"metal eco: {gate_name}: the mapped enable has no output gate")
    say(f"  {len(gates)} spare cells for the enable of {gate_name}")
    return {"gate": gate_name, "old": old, "sources": [name for _, name in keys], "output": names["out_0"]}


def patched_side(base, gates, edits, library, held):
    """A copy of the base with the patch gates on new instances and the moved pins."""
    side = Side.__new__(Side)
    side.library = library
    netlist = eco_logic.Netlist()
    netlist.inputs = list(base.netlist.inputs)
    netlist.outputs = list(base.netlist.outputs)
    for name, instance in base.netlist.instances.items():
        netlist.add(name, instance.master, instance.pins)
    for index, gate in enumerate(gates):
        pins = dict(zip(PATCH_TYPES[gate["master"]], gate["inputs"]))
        pins["Y"] = gate["output"]
        netlist.add(f"eco_gate_{index}", gate["master"], pins)
    for edit in edits:
        instance = netlist.instances[edit["instance"]]
        if instance.pins.get(edit["pin"]) != edit["from"]:
            raise ValueError(f"{edit['instance']}/{edit['pin']} is not on {edit['from']}")
        instance.pins[edit["pin"]] = edit["to"]
    side.netlist = netlist
    side.logic = eco_logic.Logic(netlist, library, held)
    return side


def bank_vectors(base, new, registers, width, seed):
    """Random inputs where the changed registers' banks hold their new data but for a few bits."""
    base_sources, new_sources = shared_sources(base, new, width, seed)
    new_values = new.logic.evaluate(new_sources, width)
    generator = random.Random(seed + 1)
    mask = (1 << width) - 1
    gates = {new.logic.clock_gate(new.logic.registers[name].pins["CLK"]) for name in registers}
    members = [name for name, instance in new.logic.registers.items()
               if new.logic.clock_gate(instance.pins["CLK"]) in gates]
    for name in members:
        data = new_values.get(new.logic.registers[name].pins["D"], 0)
        flips = generator.getrandbits(width) & generator.getrandbits(width) & generator.getrandbits(width)
        state = data ^ flips
        base_sources[base.logic.registers[name].pins["QN"]] = state ^ mask
        new_sources[new.logic.registers[name].pins["QN"]] = state ^ mask
    return base_sources, new_sources


def verify(base, new, gates, edits, plans, gate_plans, arguments, library):
    """The patched base must equal the new netlist at every register and output."""
    held = base.logic.held
    patched = patched_side(base, gates, edits, library, held)
    for plan in plans:
        patterns, width = exhaustive_patterns(len(plan["keys"]))
        values = truth_tables(patched, patterns, plan["base_support"], width, 7)
        data = patched.netlist.instances[base.logic.registers[plan["register"]].name].pins["D"]
        if values[data] != plan["target"]:
            raise SystemExit(f"metal eco: {plan['register']}: the patched data function differs from the new one")
    for seed in (11, 12, 13):
        left = compare_points(patched, new, arguments.ignore_outputs, RANDOM_WIDTH, seed)
        if left:
            raise SystemExit(f"metal eco: patched netlist still differs at {left[:5]}")
    registers = [plan["register"] for plan in plans]
    for plan in gate_plans:
        registers.extend(name for name, instance in base.logic.registers.items()
                         if (base.logic.clock_gate(instance.pins.get("CLK")) or instance).name == plan["gate"])
    for seed in (21, 22, 23, 24):
        base_sources, new_sources = bank_vectors(patched, new, registers, RANDOM_WIDTH, seed)
        base_values = patched.logic.evaluate(base_sources, RANDOM_WIDTH)
        new_values = new.logic.evaluate(new_sources, RANDOM_WIDTH)
        for name in sorted(set(patched.logic.registers) & set(new.logic.registers)):
            if (patched.logic.register_next(name, base_values, RANDOM_WIDTH)
                    != new.logic.register_next(name, new_values, RANDOM_WIDTH)):
                raise SystemExit(f"metal eco: with the banks nearly settled, {name} still differs")
    say("patched base equals the new netlist: exhaustive on each patched function, random on every "
        "register and output, and with the patched banks nearly settled")


def assign_spares(gates, edits, spares, places, base):
    """Each gate on the free spare of its type nearest to the base pins that its part of the patch joins.

    A gate's anchor is the mean place of the base cells that drive the patch inputs in its fan-in and of
    the moved loads in its fan-out.
    """
    free = dict(spares)
    by_output = {gate["output"]: gate for gate in gates}
    users = {}
    for gate in gates:
        for net in gate["inputs"]:
            users.setdefault(net, []).append(gate)

    def fan_in_points(gate, seen):
        points = []
        for net in gate["inputs"]:
            if net in by_output:
                if net not in seen:
                    seen.add(net)
                    points += fan_in_points(by_output[net], seen)
                continue
            driver = base.netlist.driver.get(net)
            if driver and driver[0] in places:
                points.append(places[driver[0]])
        return points

    def fan_out_points(gate, seen):
        points = [places[edit["instance"]] for edit in edits
                  if edit["to"] == gate["output"] and edit["instance"] in places]
        for user in users.get(gate["output"], []):
            if user["output"] not in seen:
                seen.add(user["output"])
                points += fan_out_points(user, seen)
        return points

    assignment = []
    for gate in gates:
        points = fan_in_points(gate, set()) + fan_out_points(gate, set())
        if not points:
            raise SystemExit(f"metal eco: no placed pin near {gate}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        choices = sorted((abs(info[1] - x) + abs(info[2] - y), name)
                         for name, info in free.items() if info[0] == gate["master"])
        if not choices:
            raise SystemExit(f"metal eco: no free spare {gate['master']} left")
        distance, name = choices[0]
        del free[name]
        assignment.append(dict(gate, spare=name, distance_um=round(distance / 1000.0, 2),
                               place_um=[spares[name][1] / 1000.0, spares[name][2] / 1000.0]))
    return assignment


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def synth_net(net, synth, routed, library, extra):
    """The synthesized netlist's net for a net of the routed one, through the buffers and inverters that
    the layout added, with an inverter in the patch where their count is odd."""
    inverted = False
    current = net
    for _ in range(64):
        if current in synth.driver or current in synth.inputs:
            break
        driver = routed.driver.get(current)
        cell = library.get(routed.instances[driver[0]].master) if driver else None
        if cell is None or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            raise SystemExit(f"metal eco: patch input {net} is not a net of the synthesized netlist")
        function = cell.functions_text[next(iter(cell.outputs))].replace(" ", "")
        if function.lstrip("(").rstrip(")") not in (cell.inputs[0], f"!{cell.inputs[0]}"):
            raise SystemExit(f"metal eco: patch input {net} comes through {cell.name}, no buffer or inverter")
        inverted ^= function.lstrip("(").startswith("!")
        current = routed.instances[driver[0]].pins[cell.inputs[0]]
    else:
        raise SystemExit(f"metal eco: patch input {net} is not a net of the synthesized netlist")
    if not inverted:
        return current
    name = f"eco_synth_net_{len(extra)}"
    extra.append({"master": "INVx1_ASAP7_75t_R", "inputs": [current], "output": name,
                  "spare": f"eco_synth_inverter_{len(extra)}"})
    return name


def patch_netlist_text(source, assignment, edits, path, library, routed, prefix):
    """The base's synthesized netlist with the moved pins and the patch gates, named as the spares."""
    netlist = eco_logic.read_verilog(source)
    netlist.index(library)
    with open(source) as handle:
        text = handle.read()
    for edit in edits:
        instance = netlist.instances.get(edit["instance"])
        if instance is None:
            raise SystemExit(f"metal eco: no {edit['instance']} in {source}")
        # The layout may have put buffers ahead of the pin, so its net is traced back to the synthesized one
        held = instance.pins.get(edit["pin"])
        if held != edit["from"] and held != synth_net(edit["from"], netlist, routed, library, []):
            raise SystemExit(f"metal eco: {edit['instance']}/{edit['pin']} is not on {edit['from']} in {source}")
        start = text.find(verilog_name(instance.name).strip())
        end = text.find(";", start)
        body = text[start:end]
        pattern = re.compile(rf"\.{edit['pin']}\(\s*{re.escape(verilog_name(held).strip())}\s*\)")
        if start < 0 or len(pattern.findall(body)) != 1:
            raise SystemExit(f"metal eco: cannot find {edit['instance']}/{edit['pin']} in {source}")
        body = pattern.sub(f".{edit['pin']}({verilog_name(edit['to'])})", body)
        text = text[:start] + body + text[end:]
    extra = []
    gates = []
    for gate in assignment:
        inputs = [net if net.startswith(prefix) else synth_net(net, netlist, routed, library, extra)
                  for net in gate["inputs"]]
        gates.append(dict(gate, inputs=inputs))
    assignment = gates + extra
    nets = sorted({gate["output"] for gate in assignment})
    lines = [f"  wire {net};" for net in nets]
    for gate in assignment:
        pins = [f".{pin}({verilog_name(net)})" for pin, net in zip(PATCH_TYPES[gate["master"]], gate["inputs"])]
        pins.append(f".Y({gate['output']})")
        lines.append(f"  {gate['master']} {gate['spare']} ({', '.join(pins)});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def write_tcl(assignment, edits, spares, path):
    """Connection edits of the plan as a list that the layout script reads."""
    with open(path, "w") as handle:
        handle.write("# Generated by flow/metal_eco.py from the base and the new RTL; do not edit\n")
        handle.write("set eco_gates {\n")
        for gate in assignment:
            pins = PATCH_TYPES[gate["master"]]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in zip(pins, gate["inputs"]))
            handle.write(f"  {{{gate['spare']} {gate['master']} {{{connections}}} {{{gate['output']}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_moves {\n")
        for edit in edits:
            handle.write(f"  {{{{{edit['instance']}}} {edit['pin']} {{{edit['from']}}} {{{edit['to']}}}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
