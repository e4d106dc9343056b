# Structural scan chain trace

import re

import cells
from netlist import CONSTANTS, split_bit

SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.length = 0
        self.parity = 0
        self.clocks = set()
        self.faults = []


class Tracer:
    """Connectivity of one level, with the traced chains of its partitions."""

    def __init__(self, module, library, children=None):
        self.module = module
        self.library = library
        self.children = children or {}
        self.loads = {}
        self.drivers = {}
        self.unknown = set()
        for bit in module.port_bits("input"):
            self.drivers[bit] = ("port", bit)
        for bit in module.port_bits("output"):
            self.loads.setdefault(bit, []).append(("port", bit))
        for lhs, rhs in module.assigns:
            self.loads.setdefault(rhs, []).append(("assign", lhs))
            self.drivers[lhs] = ("assign", rhs)
        for inst in module.instances:
            outputs = self.outputs(inst.master)
            if outputs is None:
                self.unknown.add(inst.master)
                outputs = set()
            for pin, net in inst.pins.items():
                if net in CONSTANTS:
                    continue
                if pin in outputs:
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.clock_cache = {}
        self.enable_cache = {}

    def outputs(self, master):
        child = self.children.get(master)
        if child is not None:
            return set(child.tracer.module.port_bits("output"))
        return self.library.outputs(master)

    def scan_flops(self):
        return [inst for inst in self.module.instances
                if cells.is_scan_flop(inst.master) and not inst.name.startswith("spare_")]

    def spare_flops(self):
        return [inst for inst in self.module.instances
                if cells.is_scan_flop(inst.master) and inst.name.startswith("spare_")]

    def next_elements(self, net):
        """Chain elements reached from a net through buffers and inverters, with their inversion."""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, parity, depth = pending.pop()
            if current in seen or depth > 64:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                if owner == "port":
                    if SCAN_OUT.match(pin):
                        found.append(("out", pin, parity))
                    continue
                if owner == "assign":
                    pending.append((pin, parity, depth + 1))
                    continue
                master = owner.master
                if cells.is_scan_flop(master) and pin == "SI":
                    found.append(("flop", owner, parity))
                elif master in self.children and SCAN_IN.match(pin):
                    found.append(("partition", (owner, pin), parity))
                elif cells.is_buffer(master) or cells.is_inverter(master):
                    output = owner.pins.get("Y")
                    if output is not None:
                        pending.append((output, parity ^ cells.is_inverter(master), depth + 1))
        return found

    def clock_ports(self, net, depth=0):
        """Functional clock ports that reach a clock pin through buffers, clock gates and muxes."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        self.clock_cache[net] = set()
        ports = set()
        driver = self.drivers.get(net)
        if driver is None or depth > 48:
            pass
        elif driver[0] == "port":
            name = split_bit(driver[1])[0]
            if "clk" in name and name != "scan_clk":
                ports.add(driver[1])
        elif driver[0] == "assign":
            ports = self.clock_ports(driver[1], depth + 1)
        else:
            inst = driver[0]
            if cells.is_clock_gate(inst.master):
                inputs = ["CLK"]
            elif cells.is_scan_flop(inst.master) or inst.master in self.children:
                inputs = []
            else:
                inputs = [pin for pin in inst.pins if pin != driver[1]]
            for pin in inputs:
                ports |= self.clock_ports(inst.pins[pin], depth + 1)
        self.clock_cache[net] = ports
        return ports

    def enable_reaches_port(self, net, depth=0):
        """True when a scan enable pin is driven from scan_en through buffers alone."""
        if net in self.enable_cache:
            return self.enable_cache[net]
        result = False
        driver = self.drivers.get(net)
        if driver is not None and depth < 48:
            if driver[0] == "port":
                result = driver[1] == "scan_en"
            elif driver[0] == "assign":
                result = self.enable_reaches_port(driver[1], depth + 1)
            elif cells.is_buffer(driver[0].master):
                result = self.enable_reaches_port(driver[0].pins.get("A"), depth + 1)
        self.enable_cache[net] = result
        return result

    def trace(self, index):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        visited = set()
        while True:
            found = self.next_elements(net)
            if not found:
                chain.faults.append(f"stops at net {net} after {chain.length} flops")
                return chain
            if len(found) > 1:
                names = [describe(element) for element in found]
                chain.faults.append(f"forks at net {net} into {', '.join(names[:4])}")
                return chain
            kind, element, parity = found[0]
            chain.parity ^= parity
            if kind == "out":
                if element != f"scan_out[{index}]":
                    chain.faults.append(f"reaches {element}")
                return chain
            if kind == "flop":
                if element.name in visited:
                    chain.faults.append(f"loops back to {element.name}")
                    return chain
                visited.add(element.name)
                chain.flops.append(element.name)
                chain.length += 1
                chain.parity ^= 1
                if cells.is_negative_edge(element.master):
                    chain.faults.append(f"passes negative-edge flop {element.name}, not modelled")
                chain.clocks |= self.clock_ports(element.pins.get("CLK"))
                net = element.pins.get("QN")
                if net is None:
                    chain.faults.append(f"stops at {element.name}, whose QN is open")
                    return chain
                continue
            inst, pin = element
            if inst.name in visited and pin in visited:
                chain.faults.append(f"loops back to {inst.name}")
                return chain
            sub_index = int(SCAN_IN.match(pin).group(1))
            visited.add(inst.name + pin)
            sub = self.children[inst.master].chains.get(sub_index)
            if sub is None or sub.faults:
                chain.faults.append(f"enters {inst.name} chain {sub_index}, which is broken")
                return chain
            chain.flops.extend(f"{inst.name}/{name}" for name in sub.flops)
            chain.length += sub.length
            chain.parity ^= sub.parity
            chain.clocks.add(f"{inst.name}/{'+'.join(sorted(sub.clocks))}")
            net = inst.pins.get(f"scan_out[{sub_index}]")
            if net is None:
                chain.faults.append(f"{inst.name} scan_out[{sub_index}] is open")
                return chain


def describe(element):
    kind, item, _ = element
    if kind == "flop":
        return item.name
    if kind == "partition":
        return f"{item[0].name}/{item[1]}"
    return item


class Level:
    """Every chain of a level, traced, with the checks that need no simulation."""

    def __init__(self, module, library, children=None):
        self.tracer = Tracer(module, library, children)
        self.chains = {}
        self.faults = []
        outs = {int(SCAN_OUT.match(bit).group(1)) for bit in module.port_bits("output") if SCAN_OUT.match(bit)}
        ins = {int(SCAN_IN.match(bit).group(1)) for bit in module.port_bits("input") if SCAN_IN.match(bit)}
        if not ins or ins != outs:
            self.faults.append(f"scan_in indices {sorted(ins)} and scan_out indices {sorted(outs)} differ")
        if self.tracer.unknown:
            self.faults.append("cells of unknown pin direction: " + ", ".join(sorted(self.tracer.unknown)))
        for index in sorted(ins & outs):
            self.chains[index] = self.tracer.trace(index)

        # Check every scan flop is on exactly one chain and shifts on scan_en
        flops = self.tracer.scan_flops()
        on_chain = {name for chain in self.chains.values() for name in chain.flops}
        self.flop_count = len(flops) + sum(
            len(self.tracer.children[inst.master].tracer.scan_flops())
            for inst in module.instances if inst.master in self.tracer.children)
        self.off_chain = [inst.name for inst in flops if inst.name not in on_chain]
        if self.off_chain:
            self.faults.append(f"{len(self.off_chain)} scan flops on no chain, first {self.off_chain[:3]}")
        self.no_enable = [inst.name for inst in flops if not self.tracer.enable_reaches_port(inst.pins.get("SE"))]
        if self.no_enable:
            self.faults.append(f"{len(self.no_enable)} scan flops whose SE is not scan_en, first {self.no_enable[:3]}")
        self.plain_flops = [inst.name for inst in module.instances
                            if re.match(r"(DFF|DHL|DLL)", inst.master)]
        if self.plain_flops:
            self.faults.append(f"{len(self.plain_flops)} flops or latches without scan, first {self.plain_flops[:3]}")
        for chain in self.chains.values():
            own = {clock for clock in chain.clocks if "/" not in clock}
            if len(own) > 1:
                chain.faults.append(f"crosses clock trees {sorted(own)}")
