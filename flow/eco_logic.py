# Gate netlists as logic, for the metal-only ECO

import glob
import gzip
import os
import random
import re

LIBRARY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"
THRESHOLDS = ("RVT", "LVT")
TIE_CELLS = {"TIEHIx1_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 0}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_clock_gate(master):
    return master.startswith("ICG")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.functions_text = {}


def read_library(flow_home):
    """Combinational output functions of every kit cell, as Python expressions over the input pins."""
    cells = {}
    paths = []
    for vt in THRESHOLDS:
        paths += sorted(glob.glob(os.path.join(flow_home, LIBRARY_GLOB.format(vt=vt))))
    if not paths:
        raise FileNotFoundError(f"no Liberty files under {flow_home}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            direction = None
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin is not None:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]+)\"", text)
                if match and pin is not None and direction == "output":
                    cell.outputs[pin] = python_function(match.group(1))
                    cell.functions_text[pin] = match.group(1)
    return cells


def python_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), text, "eval")


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}

    def add(self, name, master, pins):
        self.instances[name] = Instance(name, master, dict(pins))

    def index(self, library):
        self.driver = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = library.get(instance.master)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if output_pin(instance.master, pin, cell):
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))


def output_pin(master, pin, cell):
    if is_flop(master):
        return pin in ("QN", "Q")
    if is_clock_gate(master):
        return pin == "GCLK"
    if master in TIE_CELLS:
        return pin in ("H", "L")
    return cell is not None and pin in cell.outputs


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_verilog(path):
    """The top module of a flat gate netlist: ports, and instances with named connections."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    for statement in split_statements(text):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output"):
            msb, lsb, names = declaration(words[1])
            for name in names:
                bits = bus_bits(name, msb, lsb)
                (netlist.inputs if keyword == "input" else netlist.outputs).extend(bits)
        elif keyword in ("module", "wire", "endmodule", "inout", "assign"):
            if keyword == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unread statement: {statement[:120]}")
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", connections):
                net = unescape(net) if net.strip() else None
                pins[pin] = net
            netlist.instances[name] = Instance(name, master, pins)
    return netlist


def split_statements(text):
    """Statements end at a semicolon outside an escaped name."""
    statements = []
    current = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[position:end])
            position = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        position += 1
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


def declaration(text):
    match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)$", text, re.S)
    if match:
        msb, lsb, rest = int(match.group(1)), int(match.group(2)), match.group(3)
    else:
        msb, lsb, rest = None, None, text
    names = [unescape(name) for name in rest.split(",") if name.strip()]
    return msb, lsb, names


def register_name(instance):
    """A register by its RTL name: synthesis adds a cell-type suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Logic:
    """Bit-parallel simulation of a netlist's combinational logic in its functional mode."""

    def __init__(self, netlist, library, held):
        self.netlist = netlist
        self.library = library
        self.held = held
        netlist.index(library)
        self.registers = {}
        for instance in netlist.instances.values():
            if is_flop(instance.master):
                self.registers[register_name(instance.name)] = instance
        self.order = self.topological_order()

    def topological_order(self):
        """Combinational instances in an order where each follows its drivers."""
        pending = {}
        users = {}
        for instance in self.netlist.instances.values():
            if is_flop(instance.master) or PHYSICAL.match(instance.master):
                continue
            cell = self.library.get(instance.master)
            if is_clock_gate(instance.master) or instance.master in TIE_CELLS:
                continue
            if cell is None:
                raise KeyError(f"no function for {instance.master} ({instance.name})")
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                source = self.netlist.driver.get(net)
                if source is None:
                    continue
                master = self.netlist.instances[source[0]].master
                if is_flop(master) or is_clock_gate(master) or master in TIE_CELLS:
                    continue
                count += 1
                users.setdefault(source[0], []).append(instance.name)
            pending[instance.name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise ValueError("combinational loop in the netlist")
        return order

    def evaluate(self, sources, width):
        """Values of every net, from values of the inputs and register outputs given by net name."""
        mask = (1 << width) - 1
        values = dict(sources)
        values["1'b0"] = 0
        values["1'b1"] = mask
        for instance in self.netlist.instances.values():
            if instance.master in TIE_CELLS:
                for pin, net in instance.pins.items():
                    if net is not None:
                        values[net] = mask if TIE_CELLS[instance.master] else 0
        for port, value in self.held.items():
            if port not in sources:
                values[port] = mask if value else 0
        for name in self.order:
            instance = self.netlist.instances[name]
            cell = self.library[instance.master]
            scope = {}
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                scope[pin] = values.get(net, 0) if net is not None else 0
            for pin, function in cell.outputs.items():
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = eval(function, {}, scope) & mask
        return values

    def register_output(self, register):
        instance = self.registers[register]
        return instance.pins.get("QN"), True

    def register_next(self, register, values, width):
        """Next state of a register: its data pin when its clock gate lets the edge through."""
        mask = (1 << width) - 1
        instance = self.registers[register]
        data = values.get(instance.pins.get("D"), 0)
        if "SE" in instance.pins and values.get(instance.pins.get("SE"), 0):
            raise ValueError(f"{register}: scan enable is not held low")
        gate = self.clock_gate(instance.pins.get("CLK"))
        if gate is None:
            return data
        enable = values.get(gate.pins.get("ENA"), 0) | values.get(gate.pins.get("SE"), 0)
        state = (~values.get(instance.pins.get("QN"), 0)) & mask
        return (enable & data) | (~enable & state & mask)

    def clock_gate(self, net, depth=0):
        """The clock gate that a clock net passes, through buffers and inverters of the tree."""
        if depth > 40 or net is None:
            return None
        source = self.netlist.driver.get(net)
        if source is None:
            return None
        instance = self.netlist.instances[source[0]]
        if is_clock_gate(instance.master):
            return instance
        cell = self.library.get(instance.master)
        if cell is not None and len(cell.inputs) == 1:
            return self.clock_gate(instance.pins.get(cell.inputs[0]), depth + 1)
        return None


def random_sources(logic, names, width, seed):
    """The same random values for ports and registers of the same names in every netlist."""
    generator = random.Random(seed)
    values = {}
    for name in sorted(names):
        values[name] = generator.getrandbits(width)
    return values
