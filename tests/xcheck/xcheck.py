#!/usr/bin/env python3
# Unknown outputs after reset

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))

import cells  # noqa: E402
from netlist import Instance, read_netlist, routed_netlist, write_verilog  # noqa: E402

LEVELS = ("xdb_slice", "alvar_xdb")
TAG = "xcheck"

# Wide data buses, left out of the check
DATA_PORTS = re.compile(r"^(phy_tx_data(_\d)?|ingress_data|egress_data|rx_slice_data|tx_slice_data)$")

# Register without reset for the broken copy
BROKEN_FLOP = "SDFHx1_ASAP7_75t_R"

# Clock periods in ns
PERIODS = {"core_clk": 1.0, "ring_clk": 5.0, "rx_clk": 0.9997}

# Reset timing in ns: hold, settle after release, then watch
HOLD = 150.0
SETTLE = 100.0
WATCH = 100


def say(message):
    print(f"{TAG}: {message}", flush=True)


def domain(reset):
    match = re.match(r"^(core|ring|rx)_rst_n(?:_(\d))?$", reset)
    if match is None:
        raise ValueError(f"reset port {reset} of unknown domain")
    return match.group(1) if match.group(2) is None else f"rx_{match.group(2)}"


def write_bench(module, path):
    inputs = [port for port in module.ports if port.direction == "input"]
    outputs = [port for port in module.ports if port.direction != "input"]
    control = [port for port in outputs if not DATA_PORTS.match(port.name)]
    watched = control + [port for port in outputs if DATA_PORTS.match(port.name)]
    clocks = [port.name for port in inputs if port.name.endswith("clk") or re.match(r"rx_clk_\d", port.name)]
    clocks = [name for name in clocks if name != "scan_clk"]
    resets = [port.name for port in inputs if "rst_n" in port.name]
    steps = ["all"] + [domain(name) for name in resets]

    lines = ["`timescale 1ns/1fs", "module xcheck_bench;"]
    for port in inputs:
        size = "" if port.msb is None else f"[{port.msb}:{port.lsb}] "
        lines.append(f"  reg {size}{port.name};")
    for port in outputs:
        size = "" if port.msb is None else f"[{port.msb}:{port.lsb}] "
        lines.append(f"  wire {size}{port.name};")
    links = ", ".join(f".{port.name}({port.name})" for port in module.ports)
    lines.append(f"  {module.name} dut ({links});")
    lines.append("")

    # Run every clock, each with its own phase
    for number, name in enumerate(clocks):
        base = re.sub(r"_\d$", "", name)
        half = PERIODS[base] / 2
        phase = 0.0 if base == "core_clk" else 0.11 + 0.23 * number
        lines.append(f"  initial begin {name} = 1'b0; #{phase:.5f}; forever #{half:.5f} {name} = ~{name}; end")
    lines.append("")

    # Watch every output for unknown bits
    lines.append("  integer sample;")
    for number, port in enumerate(watched):
        lines.append(f"  integer unknown_{number};")
    lines.append("  task watch(input [8*8-1:0] step, input integer count);")
    lines.append("    begin")
    for number in range(len(watched)):
        lines.append(f"      unknown_{number} = 0;")
    lines.append("      for (sample = 0; sample < count; sample = sample + 1) begin")
    lines.append("        #1.0;")
    for number, port in enumerate(watched):
        lines.append(f"        if ($countbits({port.name}, 1'bx, 1'bz) > unknown_{number}) "
                     f"unknown_{number} = $countbits({port.name}, 1'bx, 1'bz);")
    lines.append("      end")
    for number, port in enumerate(watched):
        lines.append(f"      $display(\"xcheck %0s {port.name} %0d %b\", step, unknown_{number}, {port.name});")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # Reset all domains at once from the unknown start, then each alone
    lines.append("  initial begin")
    for port in inputs:
        if port.name in clocks:
            continue
        value = "'1" if port.name in resets or port.name == "ingress_ready" else "'0"
        lines.append(f"    {port.name} = {value};")
    lines.append("    watch(\"start\", 20);")
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    lines.append(f"    #{HOLD};")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    #{SETTLE};")
    lines.append(f"    watch(\"all\", {WATCH});")
    for name, step in zip(resets, steps[1:]):
        lines.append(f"    {name} = 1'b0;")
        lines.append(f"    #{HOLD};")
        lines.append(f"    {name} = 1'b1;")
        lines.append(f"    #{SETTLE};")
        lines.append(f"    watch(\"{step}\", {WATCH});")
    lines.append("    $display(\"xcheck done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return control, [port for port in outputs if port not in control], clocks, resets, ["start"] + steps


def read_level(level, path, partition_path):
    modules = []
    masters = {}
    if level == "alvar_xdb":
        if not os.path.exists(partition_path):
            raise FileNotFoundError(f"no partition netlist at {partition_path}; route the partition or name one with --partition")
        say(f"reading xdb_slice from {partition_path}")
        partition = read_netlist(partition_path, top="xdb_slice")
        modules.append(partition)
        masters["xdb_slice"] = partition
    say(f"reading {level} from {path}")
    module = read_netlist(path, top=level, masters=masters)
    modules.append(module)
    say(f"{level}: {len(module.instances)} cells")
    return module, modules, masters


def break_netlist(module, library):
    """Drive scan_out[0] from a new register that no reset reaches, as a chain end without reset would."""
    target = "scan_out[0]"
    module.assigns = [(lhs, rhs) for lhs, rhs in module.assigns if lhs != target]
    for inst in module.instances:
        outputs = library.outputs(inst.master) or set()
        for pin, net in inst.pins.items():
            if net == target and pin in outputs:
                inst.pins[pin] = "\\xcheck_cut_open"
    flop = Instance("xcheck_unreset", BROKEN_FLOP)
    flop.pins = {"CLK": "core_clk", "D": target, "SE": "1'b0", "SI": "1'b0", "QN": target}
    module.instances.append(flop)
    return f"{target} driven from {flop.name}, a {BROKEN_FLOP} on core_clk without reset"


def simulate(module, modules, masters, library, work):
    """Write the netlists, cell models and bench, run them and return the unknown counts."""
    os.makedirs(work, exist_ok=True)
    used = {inst.master for item in modules for inst in item.instances}
    model_files, wrapped = library.prepare(used, work)
    say(f"cell models: {len(library.files)} kit files and {wrapped} wrappers for other thresholds")
    sources = []
    for item in modules:
        target = os.path.join(work, f"{item.name}.v")
        write_verilog(item, target, children=masters)
        sources.append(target)
    bench = os.path.join(work, "xcheck_bench.sv")
    control, data, clocks, resets, steps = write_bench(module, bench)
    say("clocks running: " + ", ".join(clocks))
    say("resets: " + ", ".join(resets))
    say("data outputs left out: " + ", ".join(port.name for port in data))
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(model_files + sources + [bench]) + "\n")

    log = os.path.join(work, "sim.log")
    say(f"simulating from all unknown, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run([os.path.join(ROOT, "tools", "sim.sh"), "--gates", "xcheck_bench", file_list],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    found = {}
    finished = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0] == "xcheck":
                found[(words[1], words[2])] = (int(words[3]), words[4])
            elif line.startswith("xcheck done"):
                finished = True
    if result.returncode != 0 or not finished:
        with open(log) as handle:
            print("\n".join(handle.read().splitlines()[-15:]), flush=True)
        raise RuntimeError(f"simulation ended with code {result.returncode} before the last step")
    return found, control, data, steps


def report(found, control, data, steps):
    """Print the unknown bits of every output after each reset and return the failing control outputs."""
    def row(port):
        width = 1 if port.msb is None else abs(port.msb - port.lsb) + 1
        counts = [found.get((step, port.name), (None,))[0] for step in steps]
        text = " ".join(f"{'none' if count is None else count:>6}" for count in counts)
        return f"{port.name:<18} {width:>5}  {text}", counts

    say("unknown bits of each control output before reset (start), after every reset at once (all), "
        "and after each reset alone")
    header = f"{'port':<18} {'width':>5}  " + " ".join(f"{step:>6}" for step in steps) + "  result"
    print(header, flush=True)
    failing = []
    unknown_at_start = 0
    for port in control:
        text, counts = row(port)
        unknown_at_start += counts[0] or 0
        bad = any(count is None or count > 0 for count in counts[1:])
        if bad:
            failing.append(port.name)
        print(f"{text}  {'FAIL' if bad else 'PASS'}", flush=True)
    for port in data:
        text, counts = row(port)
        print(f"{text}  data, not checked", flush=True)

    # Check the start was unknown, or the run proves nothing
    if unknown_at_start == 0:
        failing.append("start")
        say("FAIL no control output was unknown before reset, so the start was not unknown")
    return failing


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from all unknown and look for unknown control outputs.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", help="netlist, Verilog or DEF, in place of the routed 6_final.v")
    parser.add_argument("--partition", help="partition netlist for the top, in place of its routed 6_final.v")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--work", help="folder for the bench and logs")
    parser.add_argument("--broken", action="store_true",
                        help="check that a copy with scan_out[0] behind a register without reset fails")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    work = args.work or os.path.join(args.build, "checks", "xcheck", args.level)
    path = args.netlist or routed_netlist(args.build, args.level)
    partition_path = args.partition
    if args.level == "alvar_xdb" and partition_path is None:
        partition_path = routed_netlist(args.build, "xdb_slice")
    if not os.path.exists(path):
        say(f"FAIL no netlist of {args.level} at {path}; route the level or name one with --netlist")
        return 1

    try:
        library = cells.Library(flow_home, ROOT)
        module, modules, masters = read_level(args.level, path, partition_path)
        for item in modules:
            library.add_module(item)
        if args.broken:
            say("broken copy: " + break_netlist(module, library))
            work = os.path.join(work, "broken")
        found, control, data, steps = simulate(module, modules, masters, library, work)
    except (OSError, ValueError, LookupError, RuntimeError) as error:
        say(f"FAIL {error}")
        return 1
    failing = report(found, control, data, steps)

    # Expect the broken copy to fail on scan_out alone
    if args.broken:
        caught = failing == ["scan_out"]
        say(f"{'PASS' if caught else 'FAIL'} broken copy: failing outputs {', '.join(failing) or 'none'}, "
            "expected scan_out alone")
        return 0 if caught else 1
    say(f"{'PASS' if not failing else 'FAIL'} {args.level}: {len(failing)} of {len(control)} control outputs "
        f"unknown after a reset ({path})")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
