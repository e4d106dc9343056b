# Gate netlist reader and writer

import os
import re

PORT_DIRECTIONS = ("input", "output", "inout")
CONSTANTS = ("1'b0", "1'b1", "1'bx", "1'bz")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BIT_NAME = re.compile(r"^(.*)\[(\d+)\]$")


class Port:
    def __init__(self, name, direction, msb=None, lsb=None):
        self.name = name
        self.direction = direction
        self.msb = msb
        self.lsb = lsb

    def bits(self):
        if self.msb is None:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return [f"{self.name}[{i}]" for i in range(self.msb, self.lsb + step, step)]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = []
        self.assigns = []

    def port(self, name):
        for port in self.ports:
            if port.name == name:
                return port
        return None

    def port_bits(self, direction=None):
        bits = []
        for port in self.ports:
            if direction is None or port.direction == direction:
                bits.extend(port.bits())
        return bits

    def loads(self):
        table = {}
        for inst in self.instances:
            for pin, net in inst.pins.items():
                table.setdefault(net, []).append((inst, pin))
        return table


def split_bit(name):
    match = BIT_NAME.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# DEF

def def_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_statements(lines):
    statement = []
    for line in lines:
        statement.extend(line.split())
        if statement and statement[-1].endswith(";"):
            if statement[-1] != ";":
                statement[-1] = statement[-1][:-1]
                statement.append(";")
            yield statement
            statement = []


def read_def(path):
    """Read a DEF into a Module: ports, placed cells and their signal nets."""
    with open(path) as handle:
        text = handle.read().splitlines()
    sections = {}
    current = None
    design = None
    for line in text:
        stripped = line.strip()
        if current is None:
            head = stripped.split()
            if head and head[0] == "DESIGN":
                design = head[1]
            if head and head[0] in ("COMPONENTS", "PINS", "NETS"):
                current = head[0]
                sections[current] = []
            continue
        if stripped.startswith("END " + current):
            current = None
            continue
        sections[current].append(stripped)
    if design is None or "COMPONENTS" not in sections or "NETS" not in sections:
        raise ValueError(f"{path}: not a DEF with components and nets")

    module = Module(design)
    masters = {}
    for statement in def_statements(sections["COMPONENTS"]):
        if statement[0] == "-":
            masters[def_unescape(statement[1])] = statement[2]

    # Gather port bits into buses
    directions = {}
    for statement in def_statements(sections.get("PINS", [])):
        if statement[0] != "-":
            continue
        name = statement[1]
        direction = "input"
        if "DIRECTION" in statement:
            direction = statement[statement.index("DIRECTION") + 1].lower()
        if "USE" in statement and statement[statement.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        directions[name] = direction
    buses = {}
    for name, direction in directions.items():
        base, index = split_bit(name)
        buses.setdefault(base, [direction, []])
        if index is not None:
            buses[base][1].append(index)
    for base, (direction, indices) in buses.items():
        if indices:
            module.ports.append(Port(base, direction, max(indices), min(indices)))
        else:
            module.ports.append(Port(base, direction))

    # Connect cells, naming each net after an input port where it has one
    instances = {}
    for statement in def_statements(sections["NETS"]):
        if statement[0] != "-":
            continue
        name = def_unescape(statement[1])
        connections = []
        pins = []
        position = 2
        while position < len(statement) and statement[position] == "(":
            owner, pin = statement[position + 1], statement[position + 2]
            close = statement.index(")", position)
            position = close + 1
            if owner == "PIN":
                pins.append(pin)
            else:
                connections.append((def_unescape(owner), def_unescape(pin)))
        inputs = [pin for pin in pins if directions.get(pin) == "input"]
        net = (inputs or pins or ["\\" + name])[0]
        for pin in pins:
            if pin != net:
                if directions.get(pin) == "input":
                    raise ValueError(f"{path}: net {name} joins input ports {net} and {pin}")
                module.assigns.append((pin, net))
        for owner, pin in connections:
            if owner not in masters:
                raise ValueError(f"{path}: net {name} names unknown cell {owner}")
            inst = instances.get(owner)
            if inst is None:
                inst = instances[owner] = Instance(owner, masters[owner])
            inst.pins[pin] = net
    module.instances = list(instances.values())
    return module


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{c}" for c in bits]


class VerilogModuleParser:
    def __init__(self, tokens, start):
        self.tokens = tokens
        self.position = start
        self.ranges = {}

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 8])
            raise ValueError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def name(self, token):
        return "\\" + token[1:] if token.startswith("\\") else token

    def net_bits(self, name, msb=None, lsb=None):
        if msb is None:
            declared = self.ranges.get(name)
            if declared is None:
                return [name]
            msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            if name in self.ranges or msb != lsb:
                return self.net_bits(name, msb, lsb)
            return [f"{name}[{msb}]"]
        return self.net_bits(name)

    def declaration(self, module, kind):
        msb = lsb = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.name(self.take())
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if kind in PORT_DIRECTIONS:
                existing = module.port(name)
                if existing is None:
                    module.ports.append(Port(name, kind, msb, lsb))
                else:
                    existing.direction, existing.msb, existing.lsb = kind, msb, lsb
            if self.take() == ";":
                return

    def parse(self):
        self.take("module")
        module = Module(self.name(self.take()))
        pending_ports = []
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in PORT_DIRECTIONS:
                    raise ValueError(f"module {module.name}: ANSI port lists are not read")
                if token != ",":
                    pending_ports.append(self.name(token))
            self.take(")")
        self.take(";")
        module.ports = [Port(name, "input") for name in pending_ports]
        instances = []
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in PORT_DIRECTIONS or token in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                while True:
                    lhs = self.position
                    while self.tokens[self.position] != "=":
                        self.position += 1
                    rhs = self.position + 1
                    instances.append(("assign", lhs, rhs))
                    depth = 0
                    while True:
                        token = self.take()
                        depth += token in "({"
                        depth -= token in ")}"
                        if depth == 0 and token in (",", ";"):
                            break
                    if token == ";":
                        break
            else:
                master = self.name(token)
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        token = self.take()
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0:
                            break
                name = self.name(self.take())
                start = self.position
                depth = 0
                while True:
                    token = self.take()
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0 and token == ";":
                        break
                instances.append((master, name, start))
        end = self.position

        # Expand connections once every range is known
        for entry in instances:
            if entry[0] == "assign":
                self.position = entry[1]
                lhs = self.expression()
                self.position = entry[2]
                rhs = self.expression()
                if len(lhs) != len(rhs):
                    rhs = (["1'b0"] * len(lhs) + rhs)[-len(lhs):]
                module.assigns.extend(zip(lhs, rhs))
                continue
            master, name, start = entry
            inst = Instance(name[1:] if name.startswith("\\") else name, master)
            self.position = start
            self.take("(")
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.take(")")
                inst.pins[pin] = bits
            module.instances.append(inst)
        self.position = end
        return module


def read_verilog(path):
    """Read every module of a structural Verilog netlist."""
    with open(path) as handle:
        tokens = verilog_tokens(handle.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        parser = VerilogModuleParser(tokens, position)
        module = parser.parse()
        modules[module.name] = module
        position = parser.position
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def resolve_pins(modules, known_ports):
    """Turn bus pin connections into one entry a bit, using the master's port range."""
    for module in modules.values():
        for inst in module.instances:
            flat = {}
            for pin, bits in inst.pins.items():
                if not isinstance(bits, list):
                    flat[pin] = bits
                    continue
                ports = known_ports.get(inst.master)
                port = ports.get(pin) if ports else None
                if len(bits) == 1 and (port is None or port.msb is None):
                    flat[pin] = bits[0]
                    continue
                if port is not None and port.msb is not None:
                    names = port.bits()
                else:
                    names = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for name, bit in zip(names[-len(bits):], bits):
                    flat[name] = bit
            inst.pins = flat


def read_netlist(path, top=None, masters=None):
    """Read a DEF or a Verilog netlist and return its top Module with one pin entry a bit."""
    if path.endswith(".def"):
        return read_def(path)
    modules = read_verilog(path)
    known = {name: {port.name: port for port in module.ports} for name, module in modules.items()}
    for name, module in (masters or {}).items():
        known.setdefault(name, {port.name: port for port in module.ports})
    resolve_pins(modules, known)
    if top is None:
        used = {inst.master for module in modules.values() for inst in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ValueError(f"{path}: cannot tell the top among {sorted(tops)}")
        top = tops[0]
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")
    if len(modules) > 1:
        raise ValueError(f"{path}: hierarchical netlists are not read; flatten {top} first")
    return modules[top]


def verilog_name(name):
    if name.startswith("\\"):
        name = name[1:]
    elif SIMPLE_NAME.match(name):
        return name
    return "\\" + name + " "


def write_verilog(module, path, children=None):
    """Write a Module as a flat structural netlist that any simulator reads."""
    port_bits = set(module.port_bits())
    children = children or {}

    def reference(bit):
        if bit in CONSTANTS or bit in port_bits:
            return bit
        return verilog_name(bit if bit.startswith("\\") else "\\" + bit)

    wires = set()
    for inst in module.instances:
        for bit in inst.pins.values():
            if bit not in CONSTANTS and bit not in port_bits:
                wires.add(reference(bit))
    for lhs, rhs in module.assigns:
        for bit in (lhs, rhs):
            if bit not in CONSTANTS and bit not in port_bits:
                wires.add(reference(bit))

    spare = 0
    with open(path, "w") as out:
        out.write(f"module {module.name} (\n  ")
        out.write(",\n  ".join(port.name for port in module.ports))
        out.write("\n);\n")
        for port in module.ports:
            width = "" if port.msb is None else f"[{port.msb}:{port.lsb}] "
            out.write(f"  {port.direction} {width}{port.name};\n")
        for wire in sorted(wires):
            out.write(f"  wire {wire};\n")
        for lhs, rhs in module.assigns:
            out.write(f"  assign {reference(lhs)} = {reference(rhs)};\n")
        for inst in module.instances:
            if not inst.pins:
                continue
            groups = {}
            for pin, bit in inst.pins.items():
                base, index = split_bit(pin)
                groups.setdefault(base, {})[index] = bit
            child = children.get(inst.master)
            connections = []
            for base, bits in groups.items():
                if None in bits:
                    connections.append(f".{base}({reference(bits[None])})")
                    continue
                port = child.port(base) if child else None
                if port is not None and port.msb is not None:
                    indices = [int(split_bit(name)[1]) for name in port.bits()]
                else:
                    indices = list(range(max(bits), -1, -1))
                parts = []
                for index in indices:
                    if index in bits:
                        parts.append(reference(bits[index]))
                    else:
                        spare += 1
                        out.write(f"  wire open_{spare};\n")
                        parts.append(f"open_{spare}")
                connections.append(f".{base}({{{', '.join(parts)}}})")
            out.write(f"  {inst.master} {verilog_name(inst.name)}({', '.join(connections)});\n")
        out.write("endmodule\n")


def routed_netlist(build, level):
    return os.path.join(build, level, "results", "asap7", level, "base", "6_final.v")
