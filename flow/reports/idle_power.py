#!/usr/bin/env python3
# Idle power ratio

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))

import cells  # noqa: E402

TAG = "idle power"
RATIO_LIMIT = 20.0
INSTANCE = "u_slice_0"
RUNS = (("workload", "+test=workload"), ("idle", "+test=idle"))
CORNERS = {"TT": "typical", "SS": "slow", "FF": "fast"}
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
          "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}

# Sequential models for the compiled simulator, which cannot run the kit's state tables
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
  import "DPI-C" function void power_trace(input int on);
  string test_name;
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name == "idle") begin
      wait (power_top.bench.idle_only);
      power_trace(1);
      $display("POWER window_start_ns %0d", int'($realtime));
      wait (!power_top.bench.idle_only);
    end else begin
      wait (power_top.bench.latency_enable);
      #2048;
      power_trace(1);
      $display("POWER window_start_ns %0d", int'($realtime));
      #8192;
    end
    power_trace(0);
    $display("POWER window_end_ns %0d", int'($realtime));
  end
endmodule

module power_top;
  alvar_xdb_tb bench ();
  power_window window ();
endmodule
"""

MAIN = """#include <memory>
#include <verilated.h>
#include <verilated_vcd_c.h>
#include "Vpower_top.h"

static bool tracing = false;
static bool traced = false;
extern "C" void power_trace(int on) { tracing = on != 0; }

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vpower_top>(context.get());
  auto trace = std::make_unique<VerilatedVcdC>();
  top->trace(trace.get(), 99);
  const char* path = context->commandArgsPlusMatch("vcd=");
  trace->open(path[0] ? path + 5 : "window.vcd");
  uint64_t start = 0;
  while (!context->gotFinish()) {
    top->eval();
    if (tracing) {
      if (!traced) start = context->time();
      traced = true;
      trace->dump(context->time() - start);
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();
  trace->close();
  return traced ? 0 : 3;
}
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


def write_models(netlist, work):
    """Kit models of the combinational cells, own models of the sequential ones, and Vt wrappers."""
    library = cells.Library(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), ROOT)
    used = masters_of(netlist) | {"ICGx2_ASAP7_75t_R"}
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
    files = [path for path in files if "_SEQ_" not in os.path.basename(path)]
    return files + [sequential], len(modelled), wrapped


def write_design(netlist, work):
    """The top's RTL with u_slice_0 taken from the routed netlist."""
    with open(netlist) as handle:
        text = handle.read()
    if not re.search(r"^module xdb_slice\b", text, re.M):
        raise Missing(f"{netlist} holds no module xdb_slice")
    routed = os.path.join(work, "xdb_slice_routed.v")
    with open(routed, "w") as out:
        out.write(re.sub(r"^module xdb_slice\b", "module xdb_slice_routed", text, count=1, flags=re.M))
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = []
    for name in design["files"]:
        path = os.path.join(ROOT, name)
        if os.path.basename(name) == "alvar_xdb.sv":
            with open(path) as handle:
                top = handle.read()
            top, count = re.subn(rf"\bxdb_slice(\s+{INSTANCE}\b)", r"xdb_slice_routed\1", top)
            if count != 1:
                raise Missing(f"{INSTANCE} not found once in {path}")
            path = os.path.join(work, "alvar_xdb.sv")
            with open(path, "w") as out:
                out.write(top)
        sources.append(path)
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    return [routed] + sources, bench, design["bench"].get("timescale", "1ns/1ps")


def build_bench(work, files, timescale):
    window = os.path.join(work, "power_window.sv")
    with open(window, "w") as out:
        out.write(WINDOW_MODULE)
    main = os.path.join(work, "power_main.cpp")
    with open(main, "w") as out:
        out.write(MAIN)
    # Trace only the partition under test, since the whole top would make the dump many times larger
    config = os.path.join(work, "trace.vlt")
    with open(config, "w") as out:
        out.write("`verilator_config\ntracing_off -scope \"*power_top.bench*\"\n"
                  f"tracing_on -scope \"*power_top.bench.dut.{INSTANCE}*\"\n")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "--trace-underscore",
               "--top-module", "power_top", "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "-O2",
               "-CFLAGS", "-O1", "--Mdir", os.path.join(work, "obj"), config] + files + [window, main]
    say(f"building the bench on {len(files)} files")
    run(command, os.path.join(work, "build.log"), work)
    binary = os.path.join(work, "obj", "Vpower_top")
    if not os.path.exists(binary):
        raise Missing(f"the build left no {binary}")
    return binary


def simulate(binary, work, name, plusarg):
    vcd = os.path.join(work, f"{name}.vcd")
    log = os.path.join(work, f"{name}.log")
    say(f"{name}: simulating ({plusarg}), dump {vcd}")
    text = run([binary, plusarg, f"+vcd={vcd}", "+verilator+rand+reset+2", "+verilator+seed+1"], log, ROOT)
    figures = dict(re.findall(r"^(?:FIGURE|POWER) (\w+) (-?\d+)", text, re.M))
    errors = re.findall(r"^.*\bERROR\b.*$", text, re.M)
    if errors or "BENCH PASS" not in text:
        first = errors[0] if errors else "no BENCH PASS"
        raise Missing(f"{name}: the testbench fails, first: {first} (log {log})")
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise Missing(f"{name}: the run never opened or closed its power window (log {log})")
    start, end = int(figures["window_start_ns"]), int(figures["window_end_ns"])
    if name == "idle" and (figures.get("idle_start_ns") != str(start) or figures.get("idle_end_ns") != str(end)):
        raise Missing(f"idle window {start} to {end} ns is not the bench's idle_start_ns and idle_end_ns")
    say(f"{name}: window {start} to {end} ns ({end - start} ns)")
    return vcd, start, end


def vcd_scope(vcd):
    """The dump's scope of the partition under test, as the timer names it."""
    path = []
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
                if words[2] == INSTANCE:
                    return "/".join(path)
            elif words[:1] == ["$upscope"]:
                path.pop()
            elif words[:1] == ["$enddefinitions"]:
                break
    raise Missing(f"{vcd} holds no scope {INSTANCE}")


def corner_libs(corner):
    base = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    platform = os.path.join(base, "lib", "NLDM")
    word = {"typical": "TT", "slow": "SS", "fast": "FF"}[corner]
    libs = [os.path.join(platform, f"asap7sc7p5t_{group}_{vt}_{word}_nldm_{release}")
            for vt in ("RVT", "LVT", "SLVT") for group, release in GROUPS.items()]
    libs.append(os.path.join(platform, "fakeram_256x128.lib"))
    lefs = [os.path.join(base, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(base, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
    for path in libs + lefs:
        if not os.path.exists(path):
            raise Missing(f"no file {path}")
    return libs, lefs


def measure(timer, work, name, netlist, spef, vcd, corner, sdc):
    folder = os.path.join(work, f"power_{name}")
    os.makedirs(folder, exist_ok=True)
    libs, lefs = corner_libs(corner)
    env = dict(os.environ)
    env.update({
        "XDB_POWER_LIBS": " ".join(libs), "XDB_POWER_LEFS": " ".join(lefs), "XDB_POWER_NETLIST": netlist,
        "XDB_POWER_SPEF": spef, "XDB_POWER_SDC": sdc, "XDB_POWER_VCD": vcd,
        "XDB_POWER_SCOPE": vcd_scope(vcd), "XDB_POWER_OUT": folder,
    })
    command = timer.split() + ["-exit", "-no_init", "-no_splash", "-threads", "4",
                               os.path.join(HERE, "idle_power.tcl")]
    say(f"{name}: power at the {corner} corner")
    text = run(command, os.path.join(folder, "power.log"), folder, env)
    match = re.search(r"^POWER total (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    annotated = re.search(r"^POWER annotated (\d+) (\d+)$", text, re.M)
    if match is None or annotated is None:
        raise Missing(f"{name}: the power run printed no figure (log {folder}/power.log)")
    internal, switching, leakage, total = (float(value) * 1e3 for value in match.groups())
    return {"internal": internal, "switching": switching, "leakage": leakage, "total": total,
            "annotated": int(annotated.group(1)), "drivers": int(annotated.group(2))}


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the workload run.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--partition", help="results folder of the routed partition")
    parser.add_argument("--work", help="folder for the bench, dumps and power runs")
    parser.add_argument("--corner", choices=sorted(CORNERS.values()), default="typical")
    parser.add_argument("--timer", default=os.environ.get("XDB_TIMER", "openroad"),
                        help="command of the timer, which runs the script of OpenSTA commands")
    args = parser.parse_args()

    folder = args.partition or results(args.build, "xdb_slice")
    work = args.work or os.path.join(args.build, "checks", "power")
    netlist = os.path.join(folder, "6_final.v")
    spef = os.path.join(folder, "6_final.spef")
    sdc = os.path.join(ROOT, "flow", "constraints", "xdb_slice_func.sdc")
    try:
        for path in (netlist, spef, sdc):
            if not os.path.exists(path):
                raise Missing(f"no file {path}")
        say(f"partition netlist {netlist}, tested as {INSTANCE} in the top's RTL")
        say(f"parasitics {spef}; limit {RATIO_LIMIT:.0f}% of the workload's standard-cell power")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)

        # Build the bench on the routed partition
        files, modelled, wrapped = write_models(netlist, work)
        say(f"cell models: {modelled} sequential, {wrapped} wrappers for other thresholds")
        design, bench, timescale = write_design(netlist, work)
        binary = build_bench(work, files + design + bench, timescale)

        # Dump each window and weigh it
        figures = {}
        for name, plusarg in RUNS:
            vcd, start, end = simulate(binary, work, name, plusarg)
            figures[name] = measure(args.timer, work, name, netlist, spef, vcd, args.corner, sdc)
            figures[name]["window"] = (start, end)
    except (Missing, OSError, LookupError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1

    # Judge the ratio
    misses = 0
    print(f"\n  {'run':<10}{'window ns':>16}{'drivers':>14}{'internal':>10}{'switching':>11}{'leakage':>9}{'total mW':>10}",
          flush=True)
    for name, _ in RUNS:
        entry = figures[name]
        share = f"{entry['annotated']}/{entry['drivers']}"
        window = f"{entry['window'][0]}-{entry['window'][1]}"
        print(f"  {name:<10}{window:>16}{share:>14}{entry['internal']:>10.3f}{entry['switching']:>11.3f}"
              f"{entry['leakage']:>9.3f}{entry['total']:>10.3f}", flush=True)
        if entry["annotated"] < 0.95 * entry["drivers"]:
            say(f"FAIL {name}: activity on {share} drivers, under 95%")
            misses += 1
    ratio = 100.0 * figures["idle"]["total"] / figures["workload"]["total"]
    good = ratio <= RATIO_LIMIT
    misses += not good
    say(f"idle/workload {ratio:.1f}% (limit {RATIO_LIMIT:.0f}%) {'PASS' if good else 'FAIL'}")
    say(f"{'PASS' if misses == 0 else 'FAIL'}: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
