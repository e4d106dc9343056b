#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import random
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

import chains  # noqa: E402
import cells  # noqa: E402
from netlist import read_netlist, routed_netlist, write_verilog  # noqa: E402

LEVELS = ("xdb_slice", "alvar_xdb")
TAG = "scan"
EXTRA_CYCLES = 64
SEED = 7


def say(message):
    print(f"{TAG}: {message}", flush=True)


def read_level(path, level, library, children=None):
    say(f"reading {level} from {path}")
    module = read_netlist(path, top=level, masters={name: child.tracer.module for name, child in (children or {}).items()})
    if module.name != level:
        raise ValueError(f"{path} holds {module.name}, not {level}")
    say(f"{level}: {len(module.instances)} cells, {len(module.ports)} ports")
    return module


def trace_level(module, library, children=None):
    level = chains.Level(module, library, children)
    say(f"{module.name}: {level.flop_count} scan flops, {len(level.chains)} chains, "
        f"{len(level.tracer.spare_flops())} spare flops off the chains")
    print(f"{'chain':>5}  {'clock tree':<24} {'length':>6}  parity  trace", flush=True)
    for index, chain in level.chains.items():
        clocks = "+".join(sorted(chain.clocks)) or "none"
        if len(clocks) > 24:
            clocks = clocks[:21] + "..."
        parity = "invert" if chain.parity else "same"
        status = "; ".join(chain.faults) if chain.faults else "ok"
        print(f"{index:>5}  {clocks:<24} {chain.length:>6}  {parity:<6}  {status}", flush=True)
    for fault in level.faults:
        say(f"{module.name}: {fault}")
    return level


# Bench
def write_bench(module, path, pattern_file, cycles):
    inputs = [port for port in module.ports if port.direction == "input"]
    outputs = [port for port in module.ports if port.direction != "input"]
    width = module.port("scan_in").msb + 1
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    for port in inputs:
        size = "" if port.msb is None else f"[{port.msb}:{port.lsb}] "
        lines.append(f"  reg {size}{port.name};")
    for port in outputs:
        size = "" if port.msb is None else f"[{port.msb}:{port.lsb}] "
        lines.append(f"  wire {size}{port.name};")
    links = ", ".join(f".{port.name}({port.name})" for port in module.ports)
    lines.append(f"  {module.name} dut ({links});")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    for port in inputs:
        value = "'1" if "rst_n" in port.name else "'0"
        lines.append(f"    {port.name} = {value};")
    lines.append("    test_mode = 1'b1;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    #5;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #5 scan_clk = 1'b1;")
    lines.append("      #4 $display(\"shift %0d %b\", cycle, scan_out);")
    lines.append("      #1 scan_clk = 1'b0;")
    lines.append("    end")
    lines.append("    $display(\"shift done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def simulate(level, modules, library, folder, width, cycles):
    """Shift a random pattern through every chain and return the scan_out samples."""
    os.makedirs(folder, exist_ok=True)
    masters = {inst.master for module in modules for inst in module.instances}
    for module in modules:
        library.add_module(module)
    model_files, wrapped = library.prepare(masters, folder)
    say(f"cell models: {len(library.files)} kit files and {wrapped} wrappers for other thresholds")
    sources = []
    children = {module.name: module for module in modules}
    for module in modules:
        path = os.path.join(folder, f"{module.name}.v")
        write_verilog(module, path, children=children)
        sources.append(path)

    generator = random.Random(SEED)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(folder, "pattern.mem")
    with open(pattern_file, "w") as out:
        for row in pattern:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = os.path.join(folder, "scan_bench.sv")
    write_bench(level.tracer.module, bench, pattern_file, cycles)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(model_files + sources + [bench]) + "\n")

    log = os.path.join(folder, "sim.log")
    say(f"simulating {cycles} shift cycles, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run([os.path.join(ROOT, "tools", "sim.sh"), "--gates", "scan_bench", file_list],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    samples = {}
    finished = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "shift":
                samples[int(words[1])] = words[2]
            elif line.startswith("shift done"):
                finished = True
    if result.returncode != 0 or not finished:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        print("\n".join(tail), flush=True)
        raise RuntimeError(f"simulation ended with code {result.returncode} before the last shift")
    return pattern, samples


def measure(pattern, samples, index, width, limit):
    """Find the delay and inversion at which the pattern leaves scan_out[index]."""
    position = width - 1 - index
    cycles = len(pattern)
    out = [samples[t][position] for t in range(cycles)]
    for length in range(1, limit + 1):
        for parity in (0, 1):
            if all(out[t] == str(pattern[t - length + 1][index] ^ parity) for t in range(length - 1, cycles)):
                return length, parity, out
    return None, None, out


def check_level(level, modules, library, folder):
    module = level.tracer.module
    width = module.port("scan_in").msb + 1
    longest = max((chain.length for chain in level.chains.values()), default=0)
    cycles = longest + EXTRA_CYCLES
    pattern, samples = simulate(level, modules, library, folder, width, cycles)

    misses = 0
    shifted_flops = 0
    print(f"{'chain':>5}  {'traced':>13}  {'shifted':>13}  result", flush=True)
    for index, chain in level.chains.items():
        length, parity, out = measure(pattern, samples, index, width, cycles - EXTRA_CYCLES // 2)
        traced = f"{chain.length} {'inv' if chain.parity else 'same'}"
        if length is None:
            unknown = sum(1 for bit in out[chain.length:] if bit not in "01")
            shifted = "no match"
            result = f"FAIL pattern does not come out ({unknown} unknown samples after {chain.length} cycles)"
        else:
            shifted = f"{length} {'inv' if parity else 'same'}"
            shifted_flops += length
            good = length == chain.length and parity == chain.parity and not chain.faults
            result = "PASS" if good else "FAIL"
        if not result.startswith("PASS"):
            misses += 1
        print(f"{index:>5}  {traced:>13}  {shifted:>13}  {result}", flush=True)

    # Check the chains hold every scan flop of the level
    if shifted_flops != level.flop_count:
        misses += 1
        say(f"FAIL the chains shift {shifted_flops} bits, the level has {level.flop_count} scan flops")
    else:
        say(f"the chains shift {shifted_flops} bits, one for each scan flop")
    return misses


def run(level_name, path, partition_path, folder, library):
    """Trace and shift one netlist; return the number of misses."""
    children = {}
    modules = []
    if level_name == "alvar_xdb":
        partition_module = read_level(partition_path, "xdb_slice", library)
        partition = trace_level(partition_module, library)
        children["xdb_slice"] = partition
        modules.append(partition_module)
    module = read_level(path, level_name, library, children)
    modules.insert(0, module)
    level = trace_level(module, library, children)
    misses = len(level.faults) + sum(1 for chain in level.chains.values() if chain.faults)
    for child in children.values():
        misses += len(child.faults)
    misses += check_level(level, modules[::-1] if children else modules, library, folder)
    return misses


def break_netlist(level, mode, folder):
    """Write a copy of the level's netlist with one chain broken, and say how."""
    module = level.tracer.module
    own = [chain for chain in level.chains.values() if chain.flops and "/" not in chain.flops[0]]
    chain = max(own, key=lambda item: item.length)
    by_name = {inst.name: inst for inst in module.instances}
    if mode == "swap":
        first = by_name[chain.flops[chain.length // 3]]
        second = by_name[chain.flops[2 * chain.length // 3]]
        first.pins["SI"], second.pins["SI"] = second.pins["SI"], first.pins["SI"]
        how = f"SI of {first.name} and {second.name} swapped on chain {chain.index}"
    else:
        victim = by_name[chain.flops[chain.length // 2]]
        victim.pins["SI"] = "\\scan_cut_open"
        how = f"SI of {victim.name} cut on chain {chain.index}"
    path = os.path.join(folder, f"{module.name}_{mode}.v")
    write_verilog(module, path)
    return path, how


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", help="netlist, Verilog or DEF, in place of the routed 6_final.v")
    parser.add_argument("--partition", help="partition netlist for the top, in place of its routed 6_final.v")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--work", help="folder for the bench and logs")
    parser.add_argument("--broken", action="store_true",
                        help="check that a copy with a swapped and a cut chain fails")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    work = args.work or os.path.join(args.build, "checks", "scan", args.level)
    path = args.netlist or routed_netlist(args.build, args.level)
    partition_path = args.partition
    if args.level == "alvar_xdb" and partition_path is None:
        partition_path = routed_netlist(args.build, "xdb_slice")
    if not os.path.exists(path):
        say(f"FAIL no netlist of {args.level} at {path}; route the level or name one with --netlist")
        return 1
    if args.level == "alvar_xdb" and not os.path.exists(partition_path):
        say(f"FAIL no partition netlist for the top at {partition_path}; route the partition or name one with --partition")
        return 1

    try:
        library = cells.Library(flow_home, ROOT)
        os.makedirs(work, exist_ok=True)
        if not args.broken:
            misses = run(args.level, path, partition_path, work, library)
            say(f"{'PASS' if misses == 0 else 'FAIL'} {args.level}: {misses} misses ({path})")
            return 1 if misses else 0

        # Break a copy in a folder of its own and expect the check to fail
        caught = 0
        for mode in ("swap", "cut"):
            folder = tempfile.mkdtemp(prefix=f"broken_{mode}_", dir=work)
            try:
                children = {}
                if args.level == "alvar_xdb":
                    partition_module = read_level(partition_path, "xdb_slice", library)
                    children["xdb_slice"] = chains.Level(partition_module, library)
                module = read_level(path, args.level, library, children)
                level = chains.Level(module, library, children)
                broken_path, how = break_netlist(level, mode, folder)
                say(f"broken copy: {how}")
                misses = run(args.level, broken_path, partition_path, folder, library)
            finally:
                shutil.rmtree(folder, ignore_errors=True)
            if misses:
                caught += 1
                say(f"broken copy ({mode}) fails as it must: {misses} misses")
            else:
                say(f"FAIL broken copy ({mode}) passes")
        say(f"{'PASS' if caught == 2 else 'FAIL'} broken chains caught: {caught} of 2")
        return 0 if caught == 2 else 1
    except (OSError, ValueError, LookupError, RuntimeError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
