#!/usr/bin/env python3
# Hold slack of the flow's wire estimates against extracted wires

import argparse
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
from flat_timing import Missing, corner_files, results, thresholds  # noqa: E402

TAG = "estimate"
LEVELS = {"xdb_slice": "M5", "alvar_xdb": "M7"}
SESSIONS = (("func", "FF"), ("func", "SS"), ("shift", "FF"), ("shift", "SS"))
VIEW_NAMES = {"SS": "slow", "FF": "fast"}
MODELS = ("placement", "global_route")
NEAR = 30.0
UNREADABLE = 2


def say(message):
    print(f"{TAG}: {message}", flush=True)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Missing(f"{path}: line not understood: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        raise Missing(f"{path}: no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Compare each endpoint's hold slack under the flow's placement "
                                                 "and global-route wire estimates with its slack on extracted wires.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--build", default=os.environ.get("XDB_BUILD", os.path.join(ROOT, "build")))
    parser.add_argument("--work", required=True, help="folder for the sessions")
    parser.add_argument("--router", default=os.environ.get("XDB_ROUTER", "openroad"))
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = results(args.build, args.level)
    views = os.path.join(args.build, "xdb_slice", "views")
    try:
        database = os.path.join(folder, "6_final.odb")
        spef = os.path.join(folder, "6_final.spef")
        for path in (database, spef):
            if not os.path.exists(path):
                raise Missing(f"no file {path}")
        families = thresholds([os.path.join(folder, "6_final.v")])
        libs = {}
        for corner, name in VIEW_NAMES.items():
            libs[corner] = corner_files(flow_home, corner, families)[1]
            if args.level == "alvar_xdb":
                libs[corner].append(os.path.join(views, f"xdb_slice_{name}.lib"))
    except (Missing, OSError) as error:
        say(f"FAIL {error}")
        return UNREADABLE

    # Time each mode and corner under the three wire models
    def session(entry):
        mode, corner = entry
        out = os.path.join(os.path.abspath(args.work), f"{mode}_{corner}")
        os.makedirs(out, exist_ok=True)
        env = dict(os.environ)
        env.update({"XDB_ESTIMATE_OUT": out, "XDB_ESTIMATE_DB": database, "XDB_ESTIMATE_SPEF": spef,
                    "XDB_ESTIMATE_LIBS": " ".join(libs[corner]),
                    "XDB_ESTIMATE_SDC": os.path.join(ROOT, "flow", "constraints", f"{args.level}_{mode}.sdc"),
                    "XDB_ESTIMATE_RC": os.path.join(flow_home, "platforms", "asap7", "setRC.tcl"),
                    "XDB_ESTIMATE_TOP_LAYER": LEVELS[args.level],
                    "XDB_SLICE_LATENCY": os.path.join(views, "xdb_slice_latency.tcl")})
        say(f"{mode} {corner}: session started")
        log = os.path.join(out, "estimate.log")
        command = args.router.split() + ["-exit", "-no_init", "-no_splash", "-threads", "2",
                                         os.path.join(HERE, "hold_estimate.tcl")]
        with open(log, "w") as handle:
            done = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            text = handle.read()
        if done.returncode != 0 or "ESTIMATE done" not in text:
            raise Missing(f"{mode} {corner}: session failed, log {log}")
        return {model: read_slacks(os.path.join(out, f"{model}.tsv")) for model in MODELS + ("extracted",)}

    try:
        with ThreadPoolExecutor(max_workers=4) as pool:
            found = dict(zip(SESSIONS, pool.map(session, SESSIONS)))
    except Missing as error:
        say(f"FAIL {error}")
        return UNREADABLE

    # Compare the endpoints near the margin, where the repair decides
    # The optimism is the estimate's slack less the extracted slack: a positive figure means that the
    # estimate hid that much of a hold miss.
    print(f"{'mode':6} {'corner':6} {'model':13} {'ends':>6} {'median':>7} {'95%':>7} {'99%':>7} {'most':>7}"
          f" {'worst est':>9} {'worst ext':>9}")
    for (mode, corner), models in found.items():
        extracted = models["extracted"]
        for model in MODELS:
            estimate = models[model]
            near = [name for name in estimate if name in extracted and min(estimate[name], extracted[name]) < NEAR]
            if not near:
                print(f"{mode:6} {corner:6} {model:13} {0:6d}  no endpoint under {NEAR:g} ps")
                continue
            optimism = [estimate[name] - extracted[name] for name in near]
            print(f"{mode:6} {corner:6} {model:13} {len(near):6d} {statistics.median(optimism):7.2f}"
                  f" {percentile(optimism, 0.95):7.2f} {percentile(optimism, 0.99):7.2f} {max(optimism):7.2f}"
                  f" {min(estimate.values()):9.2f} {min(extracted.values()):9.2f}")
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
