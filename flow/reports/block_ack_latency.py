#!/usr/bin/env python3
# Ack latency on the routed block

import argparse
import os
import shutil
import sys

import idle_power as bench

TAG = "ack latency"
LATENCY_LIMIT = 16
FLIT_LIMIT = 1023


def say(message):
    print(f"{TAG}: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="The workload run's ack latency on the routed top and partitions.")
    parser.add_argument("--build", default=os.environ.get("XDB_BUILD", os.path.join(bench.ROOT, "build")))
    parser.add_argument("--top", help="results folder of the routed top")
    parser.add_argument("--partition", help="results folder of the routed partition")
    parser.add_argument("--work", help="folder for the bench and its log")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    top_netlist = os.path.join(args.top or bench.results(args.build, "alvar_xdb"), "6_final.v")
    slice_netlist = os.path.join(args.partition or bench.results(args.build, "xdb_slice"), "6_final.v")
    work = args.work or os.path.join(args.build, "checks", "latency")
    try:
        for path in (top_netlist, slice_netlist):
            if not os.path.exists(path):
                raise bench.Missing(f"no file {path}")
        say(f"top netlist {top_netlist}")
        say(f"partition netlist {slice_netlist}, as each of {', '.join(bench.PARTITIONS)}")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)

        # Build the bench on the routed netlists
        files, modelled, wrapped = bench.write_models([slice_netlist, top_netlist], work)
        say(f"cell models: {modelled} sequential, {wrapped} wrappers for other thresholds")
        listing = bench.prepare_bench(work, files + bench.block_design(top_netlist, slice_netlist))

        # Run the workload
        log = os.path.join(work, "workload.log")
        say(f"simulating +test=workload, log {log}")
        env = dict(os.environ, SIM_THREADS=str(args.threads))
        text = bench.run([os.path.join(bench.ROOT, "tools", "sim.sh"), "--gates", "alvar_xdb_tb", listing,
                          "+test=workload"], log, work, env)
    except (bench.Missing, OSError, LookupError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    # Judge the bench's figures
    figures = dict(line.split()[1:3] for line in text.splitlines() if line.startswith("FIGURE "))
    errors = [line for line in text.splitlines() if "ERROR" in line.split()[:2]]
    misses = 0
    if errors or "BENCH PASS" not in text:
        say(f"FAIL the testbench fails, {len(errors)} errors{', first: ' + errors[0] if errors else ''}")
        misses += 1
    checks = (("ack_latency_cycles", "at most", LATENCY_LIMIT),
              ("tx_flits_per_1024_cycles", "at least", FLIT_LIMIT),
              ("rx_flits_per_1024_cycles", "at least", FLIT_LIMIT))
    for key, rule, limit in checks:
        value = figures.get(key)
        if value is None:
            say(f"FAIL {key} missing")
            misses += 1
            continue
        good = int(value) <= limit if rule == "at most" else int(value) >= limit
        misses += not good
        say(f"{key} {value} ({rule} {limit}) {'PASS' if good else 'FAIL'}")
    say(f"{'PASS' if misses == 0 else 'FAIL'}: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
