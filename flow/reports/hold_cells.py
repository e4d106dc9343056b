#!/usr/bin/env python3
# Hold repair cells of a routed level

import argparse
import json
import math
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
from flat_timing import Missing, corner_files, results, thresholds  # noqa: E402
from clock_tree import cell_counts, view_insertion  # noqa: E402

TAG = "holds"
LEVELS = {"alvar_xdb": "top", "xdb_slice": "partition"}
SESSIONS = (("func", "FF"), ("func", "SS"), ("shift", "FF"), ("shift", "SS"))
VIEW_NAMES = {"SS": "slow", "FF": "fast"}
STAGES = (("4_1_cts", "tree"), ("4_cts", "shift"), ("5_1_grt", "route"))
STEPS = (10.0, 20.0, 30.0)
SRAM_PINS = ("addr_in", "wd_in", "we_in", "ce_in", "w_mask_in")
PARTITION_PORTS = (("phy_", "PHY"), ("tx_slice_", "top"), ("rx_slice_", "top"), ("eb_", "top"), ("ring_", "ring"),
                   ("scan_", "scan"))
UNREADABLE = 2


def say(message):
    print(f"{TAG}: {message}", flush=True)


def show(line=""):
    print(line, flush=True)


def hold_margin(level):
    """Hold margin of the level's timing ECO, the last repair on the extracted wires, in ps."""
    with open(os.path.join(ROOT, "flow", "eco.mk")) as handle:
        match = re.search(rf"^ECO_HOLD_MARGIN_{level}\s*=\s*([0-9.]+)\s*$", handle.read(), re.M)
    if not match:
        raise Missing(f"no ECO_HOLD_MARGIN_{level} in flow/eco.mk")
    return float(match.group(1))


# Sessions

def run_session(router, env, folder, job):
    log = os.path.join(folder, "holds.log")
    command = router.split() + ["-no_init", "-no_splash", "-exit", "-threads", "4",
                                os.path.join(HERE, "hold_cells.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or f"HOLDS done {job}" not in text:
        tail = text.splitlines()[-12:]
        raise Missing(f"{job} ended with code {result.returncode} (log {log}):\n" + "\n".join(tail))


def number(text):
    value = float(text)
    if math.isinf(value) or abs(value) > 1e20:
        return math.nan
    return value


def read_lines(path, shapes):
    """Lines of a session's table, each checked against the field count of its kind."""
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in shapes or len(fields) != shapes[fields[0]]:
                raise Missing(f"unparsed line {count} of {path}: {line.strip()[:120]}")
            yield fields


def read_cells(path):
    cells, exits = {}, {}
    for fields in read_lines(path, {"cell": 4, "exit": 5, "open": 2}):
        if fields[0] == "cell":
            cells[fields[1]] = {"master": fields[2], "parent": None if fields[3] == "-" else fields[3]}
        elif fields[0] == "exit":
            exits.setdefault(fields[1], []).append((fields[2], fields[3], fields[4].split()))
        else:
            raise Missing(f"hold cell {fields[1]} drives no net")
    return cells, exits


def read_paths(path):
    found, untimed = {}, set()
    for fields in read_lines(path, {"path": 12, "untimed": 3}):
        if fields[0] == "untimed":
            untimed.add((fields[1], fields[2]))
            continue
        head, end, start = fields[1:4]
        slack, launch = number(fields[4]), number(fields[5])
        capture_pin = fields[6]
        capture, slew, required, chain, setup = (number(value) for value in fields[7:12])
        if math.isnan(slack) or math.isnan(chain):
            raise Missing(f"path {head} to {end} in {path} has no slack or no delay through its cells")
        found[(head, end)] = {"start": start, "slack": slack, "launch": launch, "capture_pin": capture_pin,
                              "capture": capture, "slew": slew, "required": required, "chain": chain,
                              "setup": setup}
    return found, untimed


# Classes

def bank(instance):
    return re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[]", instance))


def interface(port):
    return next((name for prefix, name in PARTITION_PORTS if port.startswith(prefix)), "other")


def classify(level, end, start):
    """Class and pin group of a timing endpoint and the startpoint of its tightest path."""
    if "/" not in end and level == "xdb_slice":
        return f"{interface(end)} output", re.sub(r"\[\d+\]$", "", end)
    if "/" not in end:
        return "output port", re.sub(r"\[\d+\]$", "", end)
    instance, pin = end.rsplit("/", 1)
    group = re.sub(r"\[\d+\]$", "", pin)
    if re.match(r"u_slice_\d+$", instance):
        return "partition input", group
    if group in SRAM_PINS:
        return "SRAM input", group
    if group == "D" and "/" not in start:
        port_class = "register D, port" if level == "alvar_xdb" else f"register D, {interface(start)} input"
        return port_class, re.sub(r"\[\d+\]$", "", start) + " to " + bank(instance)
    if group == "D":
        return "register D", bank(instance)
    if group == "SI":
        return "register SI", bank(instance)
    if group in ("ENA", "SE") and ".u_icg" in instance:
        return "clock gate enable", bank(instance)
    return "other", group


def median(values):
    values = [value for value in values if not math.isnan(value)]
    return statistics.median(values) if values else math.nan


def main():
    parser = argparse.ArgumentParser(description="Trace a routed level's hold repair cells to the endpoints that "
                                                 "they delay and sort them by the kind of endpoint.")
    parser.add_argument("--level", choices=LEVELS, default="alvar_xdb")
    parser.add_argument("--build", default=os.environ.get("XDB_BUILD", os.path.join(ROOT, "build")))
    parser.add_argument("--work", help="folder for the sessions and the report")
    parser.add_argument("--router", default=os.environ.get("XDB_ROUTER", "openroad"),
                        help="command of the router, which runs the script of OpenROAD commands")
    parser.add_argument("--case", action="append", default=[],
                        help="Tcl file of timer commands sourced after the constraints, such as a case from tests/cases")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    level = args.level
    label = LEVELS[level]
    work = os.path.abspath(args.work or os.path.join(args.build, "checks", "holds", level))
    folder = results(args.build, level)
    views = os.path.join(args.build, "xdb_slice", "views")

    # Find the routed level, its stages and, for the top, the partition views
    try:
        margin = hold_margin(level)
        database = os.path.join(folder, "6_final.odb")
        spef = os.path.join(folder, "6_final.spef")
        stage_files = [(os.path.join(folder, f"{stem}.odb"), name) for stem, name in STAGES]
        libraries = {}
        if level == "alvar_xdb":
            libraries = {corner: os.path.join(views, f"xdb_slice_{name}.lib") for corner, name in VIEW_NAMES.items()}
        cases = [os.path.abspath(case) for case in args.case]
        for path in [database, spef] + [path for path, _ in stage_files] + list(libraries.values()) + cases:
            if not os.path.exists(path):
                raise Missing(f"no file {path}")
        families = thresholds([os.path.join(folder, "6_final.v")])
        corner_libs = {}
        for corner in VIEW_NAMES:
            _, libs = corner_files(flow_home, corner, families)
            corner_libs[corner] = libs + ([libraries[corner]] if libraries else [])
    except (Missing, OSError) as error:
        say(f"FAIL {error}")
        return UNREADABLE
    say(f"{label} {database}")
    say(f"hold margin {margin:g} ps; sessions in {work}")
    for case in cases:
        say(f"case {case}")

    # Run the timing sessions and list the cells of each earlier stage
    def timing(entry):
        mode, corner = entry
        job = f"{mode}_{corner}"
        out = os.path.join(work, job)
        os.makedirs(out, exist_ok=True)
        env = dict(os.environ)
        env.update({"XDB_HOLD_OUT": out, "XDB_HOLD_JOB": job, "XDB_HOLD_DB": database, "XDB_HOLD_SPEF": spef,
                    "XDB_HOLD_LIBS": " ".join(corner_libs[corner]), "XDB_HOLD_CASES": " ".join(cases),
                    "XDB_HOLD_SDC": os.path.join(ROOT, "flow", "constraints", f"{level}_{mode}.sdc"),
                    "XDB_HOLD_SETUP": "1" if (mode, corner) == ("func", "SS") else "0"})
        if level == "alvar_xdb":
            env["XDB_SLICE_LATENCY"] = os.path.join(views, "xdb_slice_latency.tcl")
        say(f"{job}: session started")
        run_session(args.router, env, out, job)
        cells, exits = read_cells(os.path.join(out, "cells.tsv"))
        paths, untimed = read_paths(os.path.join(out, "paths.tsv"))
        say(f"{job}: {len(cells)} hold cells, {len(paths)} paths timed, {len(untimed)} without a hold check")
        return {"cells": cells, "exits": exits, "paths": paths, "untimed": untimed}

    def names(entry):
        path, stage = entry
        out = os.path.join(work, f"names_{stage}")
        os.makedirs(out, exist_ok=True)
        env = dict(os.environ)
        env.update({"XDB_HOLD_OUT": out, "XDB_HOLD_JOB": "names", "XDB_HOLD_DB": path})
        run_session(args.router, env, out, "names")
        found = {fields[1] for fields in read_lines(os.path.join(out, "names.tsv"), {"name": 2})}
        say(f"{os.path.basename(path)}: {len(found)} hold cells")
        return stage, found

    try:
        with ThreadPoolExecutor(max_workers=4) as pool:
            futures = [pool.submit(timing, entry) for entry in SESSIONS]
            stage_futures = [pool.submit(names, entry) for entry in stage_files]
            sessions = {entry: future.result() for entry, future in zip(SESSIONS, futures)}
            stage_names = [future.result() for future in stage_futures]
    except (Missing, OSError, ValueError) as error:
        say(f"FAIL {error}")
        return UNREADABLE

    # Check the sessions against each other
    first = sessions[SESSIONS[0]]
    cells = first["cells"]
    if not cells:
        say(f"FAIL no hold repair cell in the routed {label}")
        return UNREADABLE
    for entry, found in sessions.items():
        if found["cells"].keys() != cells.keys():
            say(f"FAIL the sessions {SESSIONS[0]} and {entry} found different hold cells")
            return UNREADABLE

    # Join the endpoints that each mode sees behind an exit
    # Case analysis hides the paths of the other mode, such as scan_in in the functional mode.
    exits = {}
    for found in sessions.values():
        for name, entries in found["exits"].items():
            for pin, master, ends in entries:
                exits.setdefault(name, {}).setdefault(pin, set()).update(ends)

    # Give each cell the stage that placed it
    stage_of = {}
    for name in cells:
        stage_of[name] = next((stage for stage, found in stage_names if name in found), "eco")

    # Follow each tree to its endpoints
    children = {}
    for name, cell in cells.items():
        if cell["parent"] is not None:
            children.setdefault(cell["parent"], []).append(name)
    heads = [name for name, cell in cells.items() if cell["parent"] is None]
    below = {}

    def endpoints(name):
        if name not in below:
            found = set()
            for ends in exits.get(name, {}).values():
                found.update(ends)
            for child in children.get(name, []):
                found |= endpoints(child)
            below[name] = found
        return below[name]

    head_of = {}
    for head in heads:
        stack = [head]
        while stack:
            name = stack.pop()
            head_of[name] = head
            stack.extend(children.get(name, []))
    if len(head_of) != len(cells):
        say(f"FAIL {len(cells) - len(head_of)} hold cells lie on a loop of hold cells")
        return UNREADABLE

    # Take each endpoint's tightest session without the hold cells in front of it
    # Removing a tree changes the load on its driver a little, which this leaves out.
    figures = {}
    for head in heads:
        for end in endpoints(head):
            timed = {entry: found["paths"][(head, end)] for entry, found in sessions.items()
                     if (head, end) in found["paths"]}
            if not timed:
                figures[(head, end)] = None
                continue
            bare = {entry: path["slack"] - path["chain"] for entry, path in timed.items()}
            binding = min(bare, key=bare.get)
            figures[(head, end)] = {"timed": timed, "bare": bare[binding], "binding": binding,
                                    "need": margin - bare[binding]}
    lost = [key for key, value in figures.items() if value is None]
    if lost:
        say(f"FAIL {len(lost)} endpoints behind hold cells have no hold check in any session, such as")
        for head, end in lost[:10]:
            say(f"  {end} behind {head}")
        return UNREADABLE

    # Give each cell the class of its tightest endpoint
    def partition_capture(path, corner):
        if not re.match(r"u_slice_\d+/core_clk$", path["capture_pin"]):
            return path["capture"]
        early, late = view_insertion(libraries[corner], "core_clk", path["slew"])
        return path["capture"] + (early + late) / 2

    rows = {}
    for name in cells:
        head = head_of[name]
        ends = endpoints(name)
        if not ends:
            say(f"FAIL hold cell {name} reaches no endpoint")
            return UNREADABLE
        tight = min(ends, key=lambda end: figures[(head, end)]["bare"])
        entry = figures[(head, tight)]
        group = classify(level, tight, entry["timed"][entry["binding"]]["start"])
        if not any(mode == "func" for mode, _ in entry["timed"]):
            group = ("shift mode only", " ".join(group))
        row = rows.setdefault(group, {"cells": 0, "spare": 0, "stages": {}, "ends": set(), "masters": {}})
        row["cells"] += 1
        row["spare"] += entry["need"] <= 0
        row["stages"][stage_of[name]] = row["stages"].get(stage_of[name], 0) + 1
        row["masters"][cells[name]["master"]] = row["masters"].get(cells[name]["master"], 0) + 1
        row["ends"].add((head, tight))

    # Sum up each class
    table = []
    for (kind, group), row in rows.items():
        entries = [figures[key] for key in row["ends"]]
        reference = ("func", "FF") if kind != "shift mode only" else ("shift", "FF")
        skews, windows, chains = [], [], []
        for entry in entries:
            path = entry["timed"].get(reference)
            if path is None:
                continue
            capture = partition_capture(path, reference[1])
            skews.append(capture - path["launch"])
            windows.append(path["required"] - path["launch"])
            chains.append(path["chain"])
        setups = [entry["timed"][("func", "SS")]["setup"] for entry in entries if ("func", "SS") in entry["timed"]]
        setups = [value for value in setups if not math.isnan(value)]
        per_end = row["cells"] / len(entries)
        removed = {}
        for step in STEPS:
            removed[step] = sum(per_end * min(1.0, step / entry["need"]) if entry["need"] > 0 else per_end
                                for entry in entries)
        table.append({"class": kind, "group": group, "cells": row["cells"], "spare": row["spare"],
                      "endpoints": len(entries),
                      "stages": row["stages"], "masters": row["masters"], "skew": median(skews),
                      "window": median(windows), "chain": median(chains),
                      "bare": min(entry["bare"] for entry in entries),
                      "bare_median": median([entry["bare"] for entry in entries]),
                      "setup": min(setups) if setups else math.nan,
                      "removed": removed})
    table.sort(key=lambda row: -row["cells"])

    # Print the classes, then their largest pin groups
    kinds = {}
    for row in table:
        kind = kinds.setdefault(row["class"], {"cells": 0, "spare": 0, "endpoints": 0, "stages": {},
                                               "removed": dict.fromkeys(STEPS, 0.0)})
        for key in ("cells", "spare", "endpoints"):
            kind[key] += row[key]
        for stage, count in row["stages"].items():
            kind["stages"][stage] = kind["stages"].get(stage, 0) + count
        for step in STEPS:
            kind["removed"][step] += row["removed"][step]
    width = max([20] + [len(name) + 2 for name in kinds])
    show()
    show("  hold repair cells by the class of their tightest endpoint")
    show(f"    {'class':<{width}}{'cells':>7}{'ends':>7}{'tree':>7}{'shift':>7}{'route':>7}{'eco':>7}{'unneeded':>9}"
         + "".join(f"{f'-{step:.0f} ps':>9}" for step in STEPS))
    for name, kind in sorted(kinds.items(), key=lambda item: -item[1]["cells"]):
        stages = kind["stages"]
        show(f"    {name:<{width}}{kind['cells']:>7}{kind['endpoints']:>7}{stages.get('tree', 0):>7}"
             f"{stages.get('shift', 0):>7}{stages.get('route', 0):>7}{stages.get('eco', 0):>7}{kind['spare']:>9}"
             + "".join(f"{kind['removed'][step]:>9.0f}" for step in STEPS))
    total = sum(row["cells"] for row in table)
    show(f"    {'together':<{width}}{total:>7}{sum(row['endpoints'] for row in table):>7}")
    placed = cell_counts(os.path.join(folder, "6_final.v"))
    logic = placed["cells"] - placed["spares"]
    show(f"    {total} hold cells are {100 * total / max(1, placed['cells']):.2f}% of the {placed['cells']} placed cells, "
         f"{100 * total / max(1, logic):.2f}% of the {logic} without the {placed['spares']} spare cells")
    show()
    show("  largest pin groups (ps: clock skew, capture less launch, and hold window at FF, functional mode;")
    show("  least slack without the cells over both modes and corners; least setup slack at SS)")
    show(f"    {'class':<{width}}{'pin group':<48}{'cells':>7}{'ends':>6}{'skew':>7}{'window':>8}{'chain':>7}"
         f"{'bare':>7}{'setup':>8}")
    for row in table:
        if row["cells"] < 10:
            continue
        show(f"    {row['class']:<{width}}{row['group'][:47]:<48}{row['cells']:>7}{row['endpoints']:>6}{row['skew']:>7.1f}"
             f"{row['window']:>8.1f}{row['chain']:>7.1f}{row['bare']:>7.1f}{row['setup']:>8.1f}")

    # Write the figures
    summary = {"margin": margin, "cells": total, "placed": placed["cells"], "spare_cells": placed["spares"],
               "stages": {}, "classes": kinds, "groups": table}
    for name in cells:
        summary["stages"][stage_of[name]] = summary["stages"].get(stage_of[name], 0) + 1
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "hold_cells.json"), "w") as handle:
        json.dump(summary, handle, indent=1, default=str)
    show()
    say(f"{total} hold cells in {len(heads)} trees, by stage: "
        + ", ".join(f"{stage} {count}" for stage, count in sorted(summary["stages"].items())))
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
