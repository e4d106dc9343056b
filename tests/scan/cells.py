# Cell models for gate simulation

import glob
import os
import re

from netlist import Port

KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
THRESHOLD_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")

# Macro models of the project, with their output pins
SRAM_MODEL = "tb/fakeram_256x128.sv"
MACRO_OUTPUTS = {"fakeram_256x128": {"rd_out"}}


def kit_files(flow_home):
    files = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS)))
    if not files:
        raise FileNotFoundError(f"no cell models under {os.path.join(flow_home, KIT_MODELS)}")
    return files


def kit_headers(files):
    """Port order and direction of every kit cell."""
    cells = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\S+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, order, body = match.group(1), match.group(2), match.group(3)
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            pins = [pin.strip() for pin in order.split(",") if pin.strip()]
            cells[name] = [Port(pin, directions.get(pin, "input")) for pin in pins]
    return cells


class Library:
    """The kit's models, with a wrapper for each threshold flavour that the kit has no model of."""

    def __init__(self, flow_home, root):
        self.files = kit_files(flow_home)
        self.cells = kit_headers(self.files)
        self.sram_model = os.path.join(root, SRAM_MODEL)
        self.modules = {}

    def add_module(self, module):
        self.modules[module.name] = module

    def outputs(self, master):
        if master in self.modules:
            return {port.name for port in self.modules[master].ports if port.direction == "output"}
        if master in MACRO_OUTPUTS:
            return MACRO_OUTPUTS[master]
        ports = self.cells.get(master) or self.cells.get(self.twin(master) or "")
        if ports is None:
            return None
        return {port.name for port in ports if port.direction == "output"}

    def twin(self, master):
        match = THRESHOLD_SUFFIX.match(master)
        if match is None or match.group(2) == "R":
            return None
        return f"{match.group(1)}_ASAP7_75t_R"

    def prepare(self, masters, folder):
        """Write wrappers for the masters used and return the model files, or raise on a missing one."""
        wrappers = []
        missing = []
        for master in sorted(masters):
            if master in self.cells or master in self.modules or PHYSICAL.match(master):
                continue
            if master in MACRO_OUTPUTS:
                continue
            twin = self.twin(master)
            if twin in self.cells:
                wrappers.append((master, twin, self.cells[twin]))
            else:
                missing.append(master)
        if missing:
            raise LookupError("no model for " + ", ".join(missing))
        path = os.path.join(folder, "threshold_wrappers.v")
        with open(path, "w") as out:
            for master, twin, ports in wrappers:
                names = [port.name for port in ports]
                out.write(f"module {master} ({', '.join(names)});\n")
                for port in ports:
                    out.write(f"  {port.direction} {port.name};\n")
                links = ", ".join(f".{name}({name})" for name in names)
                out.write(f"  {twin} u_cell ({links});\nendmodule\n")
        files = list(self.files) + [path]
        if any(master in MACRO_OUTPUTS for master in masters):
            files.append(self.sram_model)
        return files, len(wrappers)


def is_scan_flop(master):
    return re.match(r"SDF[HL]x\d", master) is not None


def is_negative_edge(master):
    return master.startswith("SDFL")


def is_buffer(master):
    return re.match(r"(BUFx|HB\d+x)", master) is not None


def is_inverter(master):
    return re.match(r"(INVx|CKINVDCx)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


def is_physical(master):
    return PHYSICAL.match(master) is not None
