#!/usr/bin/env python3
# Idle power ratio

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict, deque
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))

import cells  # noqa: E402
import netlist as gates  # noqa: E402

TAG = "idle power"
RATIO_LIMIT = 20.0
PARTITIONS = [f"u_slice_{k}" for k in range(4)]
RUNS = (("workload", "+test=workload"), ("idle", "+test=idle"))
CORNERS = {"TT": "typical", "SS": "slow", "FF": "fast"}
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
          "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
CLOCK_PORTS = {"alvar_xdb": ["core_clk", "ring_clk", "scan_clk"] + [f"rx_clk_{k}" for k in range(4)],
               "xdb_slice": ["core_clk", "ring_clk", "scan_clk", "rx_clk"]}
SRAM = "fakeram_256x128"

# Drivers that may lack parasitics
# A net that crosses a partition pin is annotated in two pieces, the top's up to the pin and the
# partition's from its port, and the timer lists its driver as not annotated. An output pin with no
# load has no net in the parasitics.
ALLOWED_GAPS = ("partition pin", "no load")

# Sequential models for the simulator
# The kit's flop and clock gate models are tables that turn an unknown clock edge into an unknown
# output. A change bank that starts unknown then never loads, although its compare is true in silicon,
# so the models below load on any rising edge, as the RTL does.
SEQUENTIAL = {
    "SDFH": ("(QN, D, SE, SI, CLK)", "  output reg QN;\n  input D, SE, SI, CLK;\n"
             "  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"),
    "ICG": ("(GCLK, ENA, SE, CLK)", "  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
            "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\n"),
}

# Power window of each run
# The workload's window is its throughput window, which starts 2,048 core cycles after the traffic
# does and lasts 8 SKIP periods. The idle window is the one that the bench marks.
WINDOW_MODULE = """module power_window;
  string test_name;
  string dump_file;
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("vcd=%s", dump_file)) dump_file = "window.vcd";
    if (test_name == "idle") begin
      wait (power_top.bench.idle_only);
      open_dump();
      wait (!power_top.bench.idle_only);
    end else begin
      wait (power_top.bench.latency_enable);
      #2048;
      open_dump();
      #8192;
    end
    $dumpflush;
    $dumpoff;
    $display("POWER window_end_ns %0d", int'($realtime));
  end

  task automatic open_dump();
    $dumpfile(dump_file);
    $dumpvars(DEPTH, SCOPE);
    $display("POWER window_start_ns %0d", int'($realtime));
  endtask
endmodule

module power_top;
  alvar_xdb_tb bench ();
  power_window window ();
endmodule
"""


def say(message):
    print(f"{TAG}: {message}", flush=True)


class Missing(Exception):
    pass


def results(build, level):
    return os.path.join(build, level, "results", "asap7", level, "base")


def run(command, log, cwd, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise Missing(f"{os.path.basename(command[0])} ended with code {result.returncode} (log {log}):\n"
                      + "\n".join(text.splitlines()[-15:]))
    return text


def masters_of(path):
    with open(path) as handle:
        text = handle.read()
    return set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))


def write_models(netlists, work):
    """Kit models of the combinational cells, own models of the sequential ones, and Vt wrappers."""
    library = cells.Library(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), ROOT)
    used = {"ICGx2_ASAP7_75t_R"}
    for path in netlists:
        used |= masters_of(path)
    lines = []
    for master in sorted(used):
        family = next((name for name in SEQUENTIAL if master.startswith(name)), None)
        if family is None:
            continue
        ports, body = SEQUENTIAL[family]
        lines.append(f"module {master} {ports};\n{body}endmodule\n")
    sequential = os.path.join(work, "sequential_cells.v")
    with open(sequential, "w") as out:
        out.write("\n".join(lines))
    modelled = {line.split()[1] for line in lines}
    files, wrapped = library.prepare(used - modelled, work)
    files = [path for path in files if "_SEQ_" not in os.path.basename(path) and not path.endswith(".sv")]
    return files + [sequential], len(modelled), wrapped


def bench_files():
    # The released block's description names the bench and package of its RTL: after the metal ECO,
    # the patched copy's, which make passes as XDB_DESIGN_JSON.
    with open(os.path.join(ROOT, os.environ.get("XDB_DESIGN_JSON", "design.json"))) as handle:
        design = json.load(handle)
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    return design, bench


def block_design(top_netlist, slice_netlist):
    """The routed top over the routed partition, with the SRAM model that the bench carries."""
    for path, module in ((top_netlist, "alvar_xdb"), (slice_netlist, "xdb_slice")):
        with open(path) as handle:
            if not re.search(rf"^module {module}\b", handle.read(), re.M):
                raise Missing(f"{path} holds no module {module}")
    design, bench = bench_files()
    package = os.path.join(ROOT, design["files"][0])
    return [package, slice_netlist, top_netlist] + bench


def partition_design(slice_netlist, work):
    """The top's RTL with u_slice_0 taken from the routed netlist."""
    with open(slice_netlist) as handle:
        text = handle.read()
    if not re.search(r"^module xdb_slice\b", text, re.M):
        raise Missing(f"{slice_netlist} holds no module xdb_slice")
    routed = os.path.join(work, "xdb_slice_routed.v")
    with open(routed, "w") as out:
        out.write(re.sub(r"^module xdb_slice\b", "module xdb_slice_routed", text, count=1, flags=re.M))
    design, bench = bench_files()
    sources = []
    for name in design["files"]:
        path = os.path.join(ROOT, name)
        if os.path.basename(name) == "alvar_xdb.sv":
            with open(path) as handle:
                top = handle.read()
            top, count = re.subn(rf"\bxdb_slice(\s+{PARTITIONS[0]}\b)", r"xdb_slice_routed\1", top)
            if count != 1:
                raise Missing(f"{PARTITIONS[0]} not found once in {path}")
            path = os.path.join(work, "alvar_xdb.sv")
            with open(path, "w") as out:
                out.write(top)
        sources.append(path)
    return [routed] + sources + bench


def prepare_bench(work, files, scope=None, depth=None):
    """The simulator's file list, with the power window around the bench when a scope is given."""
    if scope is not None:
        window = os.path.join(work, "power_window.sv")
        with open(window, "w") as out:
            out.write(WINDOW_MODULE.replace("SCOPE", f"power_top.bench.{scope}").replace("DEPTH", str(depth)))
        files = files + [window]
    listing = os.path.join(work, "sources.f")
    with open(listing, "w") as out:
        out.write("\n".join(files) + "\n")

    # Let the bench find its vectors under the work folder
    os.makedirs(os.path.join(work, "tests"), exist_ok=True)
    cases = os.path.join(work, "tests", "cases")
    if not os.path.exists(cases):
        os.symlink(os.path.join(ROOT, "tests", "cases"), cases)
    return listing


def simulate(listing, work, name, plusarg, threads):
    vcd = os.path.join(work, f"{name}.vcd")
    log = os.path.join(work, f"{name}.log")
    say(f"{name}: simulating ({plusarg}), dump {vcd}")
    env = dict(os.environ, SIM_THREADS=str(threads))
    text = run([os.path.join(ROOT, "tools", "sim.sh"), "--gates", "power_top", listing, plusarg, f"+vcd={vcd}"],
               log, work, env)
    figures = dict(re.findall(r"^(?:FIGURE|POWER) (\w+) (-?\d+)", text, re.M))
    errors = re.findall(r"^.*\bERROR\b.*$", text, re.M)
    if errors or "BENCH PASS" not in text:
        first = errors[0] if errors else "no BENCH PASS"
        raise Missing(f"{name}: the testbench fails, {len(errors)} errors, first: {first} (log {log})")
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise Missing(f"{name}: the run never opened or closed its power window (log {log})")
    start, end = int(figures["window_start_ns"]), int(figures["window_end_ns"])
    if name == "idle" and (figures.get("idle_start_ns") != str(start) or figures.get("idle_end_ns") != str(end)):
        raise Missing(f"idle window {start} to {end} ns is not the bench's idle_start_ns and idle_end_ns")
    close_dump(vcd)
    say(f"{name}: window {start} to {end} ns ({end - start} ns), dump {os.path.getsize(vcd) >> 20} MB")
    return vcd, start, end, figures


def close_dump(vcd):
    """Cut the dump at its $dumpoff, whose unknown values would count as transitions."""
    size = os.path.getsize(vcd)
    tail = min(size, 64 << 20)
    with open(vcd, "rb+") as handle:
        handle.seek(size - tail)
        text = handle.read()
        position = text.rfind(b"$dumpoff")
        if position < 0:
            raise Missing(f"{vcd} has no $dumpoff at the window end")
        handle.truncate(size - tail + position)


def vcd_scope(vcd, instance):
    """The dump's scope of an instance, as the timer names it."""
    path = []
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
                if words[2] == instance:
                    return "/".join(path)
            elif words[:1] == ["$upscope"]:
                path.pop()
            elif words[:1] == ["$enddefinitions"]:
                break
    raise Missing(f"{vcd} holds no scope {instance}")


def corner_files(corner):
    base = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    platform = os.path.join(base, "lib", "NLDM")
    word = {"typical": "TT", "slow": "SS", "fast": "FF"}[corner]
    libs = [os.path.join(platform, f"asap7sc7p5t_{group}_{vt}_{word}_nldm_{release}")
            for vt in ("RVT", "LVT", "SLVT") for group, release in GROUPS.items()]
    libs.append(os.path.join(platform, f"{SRAM}.lib"))
    lefs = [os.path.join(base, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(base, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
    lefs.append(os.path.join(base, "lef", f"{SRAM}.lef"))
    for path in libs + lefs:
        if not os.path.exists(path):
            raise Missing(f"no file {path}")
    return libs, lefs


def measure(timer, work, name, setup, vcd, corner):
    folder = os.path.join(work, f"power_{name}")
    os.makedirs(folder, exist_ok=True)
    libs, lefs = corner_files(corner)
    env = dict(os.environ)
    env.update({
        "XDB_POWER_LIBS": " ".join(libs), "XDB_POWER_LEFS": " ".join(lefs),
        "XDB_POWER_NETLISTS": " ".join(setup["netlists"]), "XDB_POWER_TOP": setup["top"],
        "XDB_POWER_SPEF": " ".join(setup["spef"]), "XDB_POWER_SDC": setup["sdc"], "XDB_POWER_VCD": vcd,
        "XDB_POWER_SCOPE": vcd_scope(vcd, setup["scope"]), "XDB_POWER_OUT": folder,
        "XDB_SLICE_LATENCY": os.path.join(folder, "no_view_latency.tcl"),
    })
    command = timer.split() + ["-exit", "-no_init", "-no_splash", "-threads", "4",
                               os.path.join(HERE, "idle_power.tcl")]
    say(f"{name}: power at the {corner} corner")
    text = run(command, os.path.join(folder, "power.log"), folder, env)
    return read_power(text, name, folder)


def read_power(text, name, folder):
    annotated = re.search(r"^POWER annotated (\d+) (\d+)$", text, re.M)
    groups = {group: [float(value) * 1e3 for value in values] for group, *values in
              re.findall(r"^POWER group (\w+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)}
    if annotated is None or "Macro" not in groups:
        raise Missing(f"{name}: the power run printed no figure (log {folder}/power.log)")

    # Leave the SRAMs out
    cell_groups = [values for group, values in groups.items() if group != "Macro"]
    internal, switching, leakage, total = (sum(column) for column in zip(*cell_groups))
    say(f"{name}: standard cells {total:.3f} mW, SRAM macros left out {groups['Macro'][3]:.3f} mW")
    groups = {group: values[3] for group, values in groups.items()}
    return {"internal": internal, "switching": switching, "leakage": leakage, "total": total,
            "annotated": int(annotated.group(1)), "drivers": int(annotated.group(2)), "groups": groups,
            "folder": folder}


class Connectivity:
    """Clock tree cells and the unit that each cell serves, from a level's netlist."""

    def __init__(self, path, level, kit, partition_outputs=()):
        masters = {name: gates.Module(name) for name in kit}
        for name, ports in kit.items():
            masters[name].ports = ports
        self.module = gates.read_netlist(path, top=level, masters=masters)
        self.level = level
        self.kit = kit
        self.partition_outputs = set(partition_outputs)
        self.port_bits = set(self.module.port_bits())
        self.instances = {inst.name: inst for inst in self.module.instances}
        self.driver = {}
        self.loads = defaultdict(list)
        for inst in self.module.instances:
            outputs = self.outputs(inst.master)
            for pin, net in inst.pins.items():
                if base_pin(pin) in outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port in self.module.ports:
            if port.direction == "input":
                for bit in port.bits():
                    self.driver[bit] = (None, bit)
        self.clock_cells = self.trace_clocks()
        self.units = self.attribute()

    def outputs(self, master):
        if master == SRAM:
            return {"rd_out"}
        if master == "xdb_slice":
            return self.partition_outputs
        ports = self.kit.get(master) or self.kit.get(twin(master) or "") or []
        return {port.name for port in ports if port.direction == "output"}

    def trace_clocks(self):
        """Cells on a clock net from the level's clock ports up to the register and macro clock pins."""
        self.roots = defaultdict(set)
        for port in CLOCK_PORTS[self.level]:
            nets = deque([port])
            visited = {port}
            while nets:
                net = nets.popleft()
                for inst, pin in self.loads.get(net, []):
                    if is_register(inst.master) or inst.master in (SRAM, "xdb_slice") or is_physical(inst.master):
                        continue
                    if inst.master.startswith("ICG") and base_pin(pin) != "CLK":
                        continue
                    if port in self.roots[inst.name]:
                        continue
                    self.roots[inst.name].add(port)
                    for out_pin, out_net in inst.pins.items():
                        if base_pin(out_pin) in self.outputs(inst.master) and out_net not in visited:
                            visited.add(out_net)
                            nets.append(out_net)
        return set(self.roots)

    def clock_root(self, name):
        """The functional clock whose tree holds a clock cell, or scan_clk alone."""
        roots = self.roots.get(name, set())
        functional = sorted(root for root in roots if root != "scan_clk")
        word = functional[0] if functional else "scan_clk"
        return re.sub(r"_\d+$", "", word)

    def attribute(self):
        """Give every cell the instance of the nearest register, clock gate or pin that it feeds.

        Sets the units with generate indices merged, and the instances as they are, where a clock gate
        counts with the instance that it clocks.
        """
        units = {}
        self.exact = {}
        queue = deque()
        for inst in self.module.instances:
            if inst.name.startswith("spare_"):
                units[inst.name] = "spare cells"
                continue
            if inst.name in self.clock_cells:
                units[inst.name] = "clock tree"
                if inst.master.startswith("ICG"):
                    self.exact[inst.name] = instance_of(inst.name) + "."
                    queue.extend((net, instance_of(inst.name)) for pin, net in inst.pins.items() if pin == "ENA")
                continue
            if port_buffer(inst.name):
                units[inst.name] = "port buffers"
                queue.extend((net, "output ports") for pin, net in inst.pins.items()
                             if base_pin(pin) not in self.outputs(inst.master))
                continue
            unit = None
            if is_register(inst.master) or inst.master.startswith("ICG"):
                unit = instance_of(inst.name)
                endpoints = ("D", "ENA")
            elif inst.master == SRAM:
                unit = "SRAM inputs " + instance_of(inst.name)
                endpoints = ("addr_in", "wd_in", "we_in", "ce_in")
            elif inst.master == "xdb_slice":
                unit = "partition inputs"
                endpoints = None
            else:
                continue
            units[inst.name] = unit
            for pin, net in inst.pins.items():
                if endpoints is not None and base_pin(pin) not in endpoints:
                    continue
                if endpoints is None and base_pin(pin) in self.outputs(inst.master):
                    continue
                queue.append((net, unit))
        for port in self.module.ports:
            if port.direction == "output":
                for bit in port.bits():
                    queue.append((bit, "output ports"))

        # Walk back from every endpoint at once, so each cell goes to its nearest one
        while queue:
            net, unit = queue.popleft()
            source = self.driver.get(net)
            if source is None or source[0] is None:
                continue
            inst = source[0]
            if inst.name in units:
                continue
            units[inst.name] = unit
            outputs = self.outputs(inst.master)
            for pin, in_net in inst.pins.items():
                if base_pin(pin) not in outputs:
                    queue.append((in_net, unit))
        for inst in self.module.instances:
            units.setdefault(inst.name, "scan and test")
        for name, unit in units.items():
            if unit == "clock tree":
                self.exact.setdefault(name, f"clock tree ({self.clock_root(name)})")
            else:
                self.exact[name] = unit + "." if unit.startswith("u_") else unit
        return {name: merged(unit) for name, unit in units.items()}

    def boundary(self, net):
        """Whether a net reaches a partition pin (top) or a port (partition)."""
        if self.level == "xdb_slice":
            return net in self.port_bits
        driver = self.driver.get(net, (None, None))[0]
        return (driver is not None and driver.master == "xdb_slice") or any(
            inst.master == "xdb_slice" for inst, _ in self.loads.get(net, []))


def base_pin(pin):
    return pin.split("[")[0]


def twin(master):
    match = cells.THRESHOLD_SUFFIX.match(master)
    if match is None or match.group(2) == "R":
        return None
    return f"{match.group(1)}_ASAP7_75t_R"


def is_register(master):
    return master.startswith("SDF") or master.startswith("DFF")


def is_physical(master):
    return cells.is_physical(master) or master.startswith("TIE")


def port_buffer(name):
    return re.match(r"^(input|output|port_buffer)\d+$", name) is not None


def instance_of(name):
    """A register's RTL instance: its path without the bit."""
    path = name.lstrip("\\").split("$")[0]
    path = re.sub(r"(\.u_gate)?\.u_icg$", ".u_icg", path)
    path = re.sub(r"\[\d+\]$", "", path)
    parts = path.split(".")
    if len(parts) > 1:
        parts = parts[:-1]
    return ".".join(parts)


def merged(unit):
    """A unit with its generate indices merged."""
    return re.sub(r"\[\d+\]", "[*]", unit)


def unit_of(name):
    """A register's RTL unit: its instance with generate indices merged."""
    return merged(instance_of(name))


# Instance groups of the partition for the idle table
# The spare pair is pair 8 on both sides: transmit pins of lanes 16 and 17, and their capture bank.
# A clock gate counts with the bank that it clocks.
INSTANCE_GROUPS = (
    ("transmit pin bank, lanes 16 and 17", r"^u_tx_path\.g_pins\[8\]\."),
    ("transmit pin banks, lanes 0 to 15", r"^u_tx_path\.g_pins\[[0-7]\]\."),
    ("transmit lane select and CRC", r"^u_tx_path\."),
    ("capture bank, lanes 16 and 17", r"^u_capture\.g_pair\[8\]\."),
    ("capture banks, lanes 0 to 15", r"^u_capture\.g_pair\[[0-7]\]\."),
    ("repair muxes and repaired banks", r"^u_rx_repair\."),
    ("deskew", r"^u_deskew\."),
    ("elastic buffer", r"^u_eb_store\."),
    ("rx_clk tree", r"^clock tree \(rx_clk\)$"),
    ("core_clk tree", r"^clock tree \(core_clk\)$"),
)


def read_instances(folder):
    with open(os.path.join(folder, "instances.json")) as handle:
        text = handle.read()

    # Drop the escapes of bus brackets in names, which the timer writes as they are
    rows = json.loads(text.replace("\\", ""))
    return {row["name"]: float(row["total"]) * 1e3 for row in rows}


def split_instance(name):
    for partition in PARTITIONS:
        if name.startswith(partition + "/"):
            return partition, name[len(partition) + 1:]
    return "top", name


def check_gaps(folder, levels):
    """Pins without parasitics, sorted into the allowed kinds and the rest."""
    kinds = defaultdict(int)
    strays = []
    with open(os.path.join(folder, "parasitics.txt")) as handle:
        for line in handle:
            name = line.strip().replace("\\", "")
            if not name or name.startswith("Found") or "/" not in name:
                continue
            where, local = split_instance(name)
            connectivity = levels["xdb_slice" if where != "top" else "alvar_xdb"]
            instance, _, pin = local.rpartition("/")
            inst = connectivity.instances.get(instance)
            if inst is None:
                strays.append(name)
                continue
            net = inst.pins.get(pin)
            if net is not None and connectivity.boundary(net):
                kinds["partition pin"] += 1
            elif net is None or (not connectivity.loads.get(net) and net not in connectivity.port_bits):
                kinds["no load"] += 1
            else:
                strays.append(name)
    return kinds, strays


def breakdown(power, levels):
    """Power by level and kind (clock tree or other), by unit, and by the partitions' instance groups, in mW."""
    by_level = defaultdict(lambda: defaultdict(float))
    by_unit = defaultdict(float)
    by_group = defaultdict(float)
    for name, total in power.items():
        if name in PARTITIONS:
            continue
        where, local = split_instance(name)
        connectivity = levels["xdb_slice" if where != "top" else "alvar_xdb"]
        inst = connectivity.instances.get(local)
        if inst is None or inst.master == SRAM:
            continue
        unit = connectivity.units.get(local, "scan and test")
        kind = "clock tree" if unit == "clock tree" else "other"
        by_level[where][kind] += total
        block = levels["alvar_xdb"] is not levels["xdb_slice"]
        level_name = ("top" if where == "top" else "partitions") if block else "partition"
        if unit == "clock tree":
            unit = f"clock tree ({connectivity.clock_root(local)})"
        by_unit[(level_name, unit)] += total
        if where != "top" or not block:
            exact = connectivity.exact.get(local, unit)
            group = next((label for label, pattern in INSTANCE_GROUPS if re.search(pattern, exact)), "rest")
            by_group[group] += total
    return by_level, by_unit, by_group


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the workload run.")
    parser.add_argument("--build", default=os.environ.get("XDB_BUILD", os.path.join(ROOT, "build")))
    parser.add_argument("--level", choices=("block", "partition"), default="block",
                        help="block: the routed top over four routed partitions; partition: u_slice_0 alone")
    parser.add_argument("--top", help="results folder of the routed top")
    parser.add_argument("--partition", help="results folder of the routed partition")
    parser.add_argument("--work", help="folder for the bench, dumps and power runs")
    parser.add_argument("--corner", choices=sorted(CORNERS.values()), default="typical")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timer", default=os.environ.get("XDB_TIMER", "openroad"),
                        help="command of the timer, which runs the script of OpenSTA commands")
    args = parser.parse_args()

    slice_folder = args.partition or results(args.build, "xdb_slice")
    top_folder = args.top or results(args.build, "alvar_xdb")
    work = args.work or os.path.join(args.build, "checks", "power")
    slice_netlist = os.path.join(slice_folder, "6_final.v")
    slice_spef = os.path.join(slice_folder, "6_final.spef")
    top_netlist = os.path.join(top_folder, "6_final.v")
    top_spef = os.path.join(top_folder, "6_final.spef")
    block = args.level == "block"
    try:
        needed = [slice_netlist, slice_spef] + ([top_netlist, top_spef] if block else [])
        for path in needed:
            if not os.path.exists(path):
                raise Missing(f"no file {path}")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        if block:
            say(f"top netlist {top_netlist}")
            say(f"partition netlist {slice_netlist}, as each of {', '.join(PARTITIONS)}")
            say(f"SRAMs run the model tb/{SRAM}.sv; their own power is left out of every figure")
            setup = {"netlists": [slice_netlist, top_netlist], "top": "alvar_xdb", "scope": "dut",
                     "spef": [f"={top_spef}"] + [f"{name}={slice_spef}" for name in PARTITIONS],
                     "sdc": os.path.join(ROOT, "flow", "constraints", "alvar_xdb_func.sdc")}
            scope, depth = "dut", 3
        else:
            say(f"partition netlist {slice_netlist}, tested as {PARTITIONS[0]} in the top's RTL")
            setup = {"netlists": [slice_netlist], "top": "xdb_slice", "scope": PARTITIONS[0],
                     "spef": [f"={slice_spef}"],
                     "sdc": os.path.join(ROOT, "flow", "constraints", "xdb_slice_func.sdc")}
            scope, depth = f"dut.{PARTITIONS[0]}", 2
        say(f"parasitics {', '.join(sorted(set(entry.split('=')[1] for entry in setup['spef'])))}")
        say(f"limit {RATIO_LIMIT:.0f}% of the workload's standard-cell power")

        # Build the bench on the routed netlists
        files, modelled, wrapped = write_models(setup["netlists"], work)
        say(f"cell models: {modelled} sequential, {wrapped} wrappers for other thresholds")
        design = block_design(top_netlist, slice_netlist) if block else partition_design(slice_netlist, work)
        # The dump takes the nets of each netlist level and the pins of its cells, which the timer matches
        listing = prepare_bench(work, files + design, scope, depth)

        # Dump each window, then weigh both windows side by side
        dumps = {name: simulate(listing, work, name, plusarg, args.threads) for name, plusarg in RUNS}
        with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            jobs = {name: pool.submit(measure, args.timer, work, name, setup, dumps[name][0], args.corner)
                    for name, _ in RUNS}
            figures = {name: job.result() for name, job in jobs.items()}
        for name, _ in RUNS:
            figures[name]["window"] = dumps[name][1:3]
            figures[name]["bench"] = dumps[name][3]

        # Read the connectivity of both levels
        say("tracing clock trees and units in the netlists")
        levels = read_levels(slice_netlist, top_netlist, block)
        for name, _ in RUNS:
            figures[name]["instances"] = read_instances(figures[name]["folder"])
    except (Missing, OSError, LookupError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1
    return judge(figures, levels, block, work)


def read_levels(slice_netlist, top_netlist, block):
    """Connectivity of each level, with the kit's pin directions for every threshold."""
    kit = cells.kit_headers(cells.kit_files(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    for name, ports in list(kit.items()):
        match = cells.THRESHOLD_SUFFIX.match(name)
        if match is not None and match.group(2) == "R":
            for vt in ("L", "SL"):
                kit.setdefault(f"{match.group(1)}_ASAP7_75t_{vt}", ports)
    partition = Connectivity(slice_netlist, "xdb_slice", kit)
    outputs = {port.name for port in partition.module.ports if port.direction == "output"}
    top = Connectivity(top_netlist, "alvar_xdb", kit, outputs) if block else partition
    return {"xdb_slice": partition, "alvar_xdb": top}


def judge(figures, levels, block, work):
    misses = 0

    # Judge the annotation
    for name, _ in RUNS:
        entry = figures[name]
        share = f"{entry['annotated']}/{entry['drivers']}"
        if entry["annotated"] < entry["drivers"]:
            say(f"FAIL {name}: activity from the dump on {share} drivers")
            misses += 1
        else:
            say(f"{name}: activity from the dump on every driver ({share})")
    kinds, strays = check_gaps(figures["idle"]["folder"], levels)
    listed = ", ".join(f"{kinds[kind]} at a {kind}" if kind == "partition pin" else f"{kinds[kind]} with {kind}"
                       for kind in ALLOWED_GAPS if kinds[kind])
    say(f"pins without parasitics: {listed or 'none'}; {len(strays)} others")
    if strays:
        misses += 1
        say(f"FAIL parasitics missing on {len(strays)} pins, first {', '.join(strays[:5])}")

    # Totals and the breakdown by level
    print(f"\n  {'run':<10}{'window ns':>16}{'internal':>10}{'switching':>11}{'leakage':>9}{'total mW':>10}", flush=True)
    for name, _ in RUNS:
        entry = figures[name]
        window = f"{entry['window'][0]}-{entry['window'][1]}"
        print(f"  {name:<10}{window:>16}{entry['internal']:>10.3f}{entry['switching']:>11.3f}"
              f"{entry['leakage']:>9.3f}{entry['total']:>10.3f}", flush=True)
    tables = {name: breakdown(figures[name]["instances"], levels) for name, _ in RUNS}
    print(f"\n  {'level':<12}{'kind':<12}{'workload mW':>13}{'idle mW':>10}{'idle/workload':>15}", flush=True)
    places = ["top"] + PARTITIONS if block else ["top"]
    sums = {name: defaultdict(float) for name, _ in RUNS}
    for place in places:
        label = place if block else PARTITIONS[0]
        for kind in ("clock tree", "other"):
            values = [tables[name][0][place][kind] for name, _ in RUNS]
            for (name, _), value in zip(RUNS, values):
                sums[name][kind] += value
            print(f"  {label:<12}{kind:<12}{values[0]:>13.3f}{values[1]:>10.3f}{percent(values[1], values[0]):>15}")
    for kind in ("clock tree", "other"):
        values = [sums[name][kind] for name, _ in RUNS]
        print(f"  {'all':<12}{kind:<12}{values[0]:>13.3f}{values[1]:>10.3f}{percent(values[1], values[0]):>15}")
    for name, _ in RUNS:
        counted = sum(sums[name].values())
        if abs(counted - figures[name]["total"]) > 0.01 * figures[name]["total"]:
            say(f"FAIL {name}: the instances add up to {counted:.3f} mW against {figures[name]['total']:.3f} mW")
            misses += 1
        clock = figures[name]["groups"].get("Clock")
        if clock is not None:
            say(f"{name}: the timer's own clock group {clock:.3f} mW, the traced clock trees {sums[name]['clock tree']:.3f} mW")

    # Spare cells, which only leak
    spare = {name: sum(total for key, total in tables[name][1].items() if key[1] == "spare cells") for name, _ in RUNS}
    without = 100.0 * (figures["idle"]["total"] - spare["idle"]) / (figures["workload"]["total"] - spare["workload"])
    say(f"spare cells: {spare['workload']:.4f} mW in the workload, {spare['idle']:.4f} mW idle; "
        f"idle/workload without them {without:.1f}%")

    # Largest idle contributors by unit
    idle_units = tables["idle"][1]
    work_units = tables["workload"][1]
    print(f"\n  {'level':<12}{'unit':<52}{'workload mW':>13}{'idle mW':>10}{'of idle':>9}", flush=True)
    idle_total = figures["idle"]["total"]
    for key in sorted(idle_units, key=idle_units.get, reverse=True)[:15]:
        print(f"  {key[0]:<12}{key[1][:51]:<52}{work_units.get(key, 0.0):>13.3f}{idle_units[key]:>10.3f}"
              f"{percent(idle_units[key], idle_total):>9}", flush=True)
    with open(os.path.join(work, "units.tsv"), "w") as out:
        out.write("level\tunit\tworkload_mW\tidle_mW\n")
        for key in sorted(idle_units, key=idle_units.get, reverse=True):
            out.write(f"{key[0]}\t{key[1]}\t{work_units.get(key, 0.0):.5f}\t{idle_units[key]:.5f}\n")

    # The partitions by instance group
    groups = [label for label, _ in INSTANCE_GROUPS] + ["rest"]
    scope = "all four partitions" if block else PARTITIONS[0]
    print(f"\n  {'instance group, ' + scope:<52}{'workload mW':>13}{'idle mW':>10}{'of idle':>9}", flush=True)
    with open(os.path.join(work, "groups.tsv"), "w") as out:
        out.write("group\tworkload_mW\tidle_mW\n")
        for label in groups:
            work_value = tables["workload"][2].get(label, 0.0)
            idle_value = tables["idle"][2].get(label, 0.0)
            print(f"  {label:<52}{work_value:>13.3f}{idle_value:>10.3f}{percent(idle_value, idle_total):>9}", flush=True)
            out.write(f"{label}\t{work_value:.5f}\t{idle_value:.5f}\n")
    print("", flush=True)

    # Report the bench's figures of the workload run
    bench = figures["workload"]["bench"]
    for key in ("ack_latency_cycles", "tx_flits_per_1024_cycles", "rx_flits_per_1024_cycles"):
        say(f"workload FIGURE {key} {bench.get(key, 'missing')}")

    # Judge the ratio
    ratio = 100.0 * figures["idle"]["total"] / figures["workload"]["total"]
    good = ratio <= RATIO_LIMIT
    misses += not good
    scope = "block" if block else PARTITIONS[0]
    say(f"{scope} idle/workload {ratio:.1f}% (limit {RATIO_LIMIT:.0f}%) {'PASS' if good else 'FAIL'}")
    say(f"{'PASS' if misses == 0 else 'FAIL'}: {misses} misses")
    return 1 if misses else 0


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole > 0 else "-"


if __name__ == "__main__":
    sys.exit(main())
