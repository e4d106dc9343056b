#!/usr/bin/env python3
# Clock tree report

import argparse
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
from flat_timing import (Missing, annotation, boundary_gaps, corner_files, final_files, results,  # noqa: E402
                         thresholds)

TAG = "clocks"
PARTITIONS = 4
CORNERS = ("SS", "TT", "FF")
LEVELS = ("partition", "top", "flat")
MODES = ("func", "shift")
JUDGED_CORNER = "SS"
VIEW_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}

RX_INSERTION = 350.0
RX_SKEW = 80.0
CAPTURE_OFFSET = 50.0
CORE_INSERTION = 600.0
CORE_SKEW_TOP = 80.0
CORE_SKEW_HIERARCHY = 100.0

# Release 2.0's own aims, inside the limits above
RX_INSERTION_AIM = 330.0
CORE_SKEW_HIERARCHY_AIM = 85.0

LIMIT_MISS = 1
UNREADABLE = 2


def say(message):
    print(f"{TAG}: {message}", flush=True)


def show(line=""):
    print(line, flush=True)


# Sessions

def run_session(timer, env, folder):
    log = os.path.join(folder, "clocks.log")
    command = timer.split() + ["-no_init", "-no_splash", "-exit", "-threads", "4",
                               os.path.join(HERE, "clock_tree.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "CLOCKS done" not in text:
        tail = [line for line in text.splitlines() if not line.startswith("Warning 1212")][-12:]
        raise Missing(f"the session ended with code {result.returncode} (log {log}):\n" + "\n".join(tail))
    return os.path.join(folder, "arrivals.tsv")


def number(text):
    value = float(text)
    if math.isinf(value) or abs(value) > 1e20:
        raise ValueError("no arrival")
    return value


def read_arrivals(path):
    """Sinks, partition pins and SRAM neighbours of one session."""
    found = {"sinks": [], "pins": {}, "srams": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sink":
                clock, pin, master = fields[1:4]
                sink = {"clock": clock, "pin": pin, "master": master, "instance": pin.rsplit("/", 1)[0],
                        "early": None, "late": None}
                try:
                    sink["early"], sink["late"] = number(fields[4]), number(fields[5])
                except ValueError:
                    pass
                found["sinks"].append(sink)
            elif kind == "partition_pin":
                instance, port, load, early, late, slew = fields[1:7]
                try:
                    entry = (number(early), number(late), number(slew))
                except ValueError:
                    continue
                known = found["pins"].get((instance, port))
                if known is None or entry[0] + entry[1] < known[0] + known[1]:
                    found["pins"][(instance, port)] = entry
            elif kind == "sram":
                name, pin, early, late = fields[1:5]
                found["srams"][name] = {"early": number(early), "late": number(late), "feeds": set(), "loads": set()}
            elif kind == "sram_feed":
                found["srams"][fields[1]]["feeds"].add(fields[2].rsplit("/", 1)[0])
            elif kind == "sram_load":
                found["srams"][fields[1]]["loads"].add(fields[2].rsplit("/", 1)[0])
    if not found["sinks"]:
        raise Missing(f"no clock sink in {path}")
    return found


def sink_kind(master):
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("ICG"):
        return "gate"
    if master == "xdb_slice":
        return "partition"
    return "register"


def scope(pin):
    match = re.match(r"(u_slice_\d+)/", pin)
    return match.group(1) if match else "top"


# Timing views

def view_insertion(view_lib, port, slew):
    """Earliest and latest insertion that the partition's view gives behind a clock pin at this slew."""
    with open(view_lib) as handle:
        text = handle.read()
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise Missing(f"{view_lib} has no pin {port}")
    end = text.find("pin(", start + 5)
    block = text[start:end if end > 0 else len(text)]
    found = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)",
                          block)
        if not match:
            raise Missing(f"{view_lib} gives no {kind} insertion behind {port}")
        template = re.search(rf"lu_table_template\({match.group(1)}\)\s*\{{[^}}]*index_1\(\"([^\"]+)\"\)", text)
        slews = [float(value) for value in template.group(1).split(",")]
        delays = [float(value) for value in match.group(2).split(",")]
        found[kind] = interpolate(slews, delays, slew)
    return found["min"], found["max"]


def interpolate(points, values, at):
    if at <= points[0]:
        index = 0
    elif at >= points[-1]:
        index = len(points) - 2
    else:
        index = max(i for i in range(len(points) - 1) if points[i] <= at)
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


# Hold buffers

def cell_counts(netlist):
    """Standard cells, spare cells and hold repair cells of one netlist, by instance name and by master."""
    counts = {"cells": 0, "spares": 0, "named": 0, "master": 0}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            counts["cells"] += 1
            if name.startswith("spare_"):
                counts["spares"] += 1
            elif name.startswith("hold"):
                counts["named"] += 1
            elif master.startswith("HB"):
                counts["master"] += 1
    return counts


# Figures

def spread(times):
    mean = sum(times) / len(times)
    return {"count": len(times), "earliest": min(times), "mean": mean, "latest": max(times),
            "skew": max(times) - min(times)}


def midway(sink):
    return (sink["early"] + sink["late"]) / 2


def tree_rows(session, func_clocks):
    """Rows of one session: name, spread of the midway arrivals, OCV envelope, and the sinks' instances."""
    level, mode = session["level"], session["mode"]
    data = session["data"]
    pins = data["pins"]
    groups = {}
    for sink in data["sinks"]:
        if sink_kind(sink["master"]) != "register" or sink["early"] is None:
            continue
        where = scope(sink["pin"])
        clock = sink["clock"]
        reference = 0.0
        if mode == "func" and level == "flat" and clock.startswith("rx_clk_") and where != "top":
            early, late, _ = pins[(where, "rx_clk")]
            reference = (early + late) / 2
        if mode == "shift":
            tree = re.sub(r"^rx_clk_\d+$", "rx_clk", func_clocks.get(sink["pin"], "unknown"))
            name = f"scan_clk, {tree} tree"
            if level != "partition":
                name += ", top" if where == "top" else ", partitions"
            wide = True
        elif level == "flat":
            part = ("top" if where == "top" else "partitions") if clock == "ring_clk" else where
            name = f"{clock}, {part}"
            wide = not clock.startswith("rx_clk")
        else:
            name, wide = clock, False
        for key in [name] + ([f"{clock}, all"] if wide else []):
            groups.setdefault(key, []).append((midway(sink) - reference, sink["early"] - reference,
                                               sink["late"] - reference, sink["instance"]))
    rows = []
    for name, entries in groups.items():
        figures = spread([entry[0] for entry in entries])
        figures["envelope"] = (min(entry[1] for entry in entries), max(entry[2] for entry in entries))
        figures["instances"] = {entry[3]: entry[0] for entry in entries}
        rows.append((name, figures))
    rows.sort(key=lambda row: (row[0].split(",")[0], row[0].endswith(", all"), row[0]))
    return rows


def print_rows(rows):
    show(f"    {'tree':<34}{'sinks':>7}{'earliest':>10}{'mean':>9}{'latest':>9}{'skew':>8}   OCV early..late")
    for name, figures in rows:
        early, late = figures["envelope"]
        show(f"    {name:<34}{figures['count']:>7}{figures['earliest']:>10.1f}{figures['mean']:>9.1f}"
             f"{figures['latest']:>9.1f}{figures['skew']:>8.1f}   {early:.1f}..{late:.1f}")


class Judge:
    def __init__(self):
        self.items = []

    def limit(self, corner, item, value, bound, unit="ps", kind="limit"):
        judged = corner == JUDGED_CORNER
        good = value <= bound
        word = ("PASS" if good else "FAIL") if judged else "info"
        self.items.append((corner, item, value, bound, word))
        show(f"    {word:<5} {item}: {value:.1f} {unit} ({kind} {bound:.0f}, judged at {JUDGED_CORNER})")

    def reported(self, corner, item, good, text):
        word = "PASS" if good else "FAIL"
        self.items.append((corner, item, None, None, word))
        show(f"    {word:<5} {item}: {text}")

    def misses(self):
        return sum(1 for item in self.items if item[4] == "FAIL")


def judge_session(judge, session, rows):
    level, mode, corner = session["level"], session["mode"], session["corner"]
    by_name = dict(rows)
    sinks = session["data"]["sinks"]

    # Receive trees from the partition pin
    if mode == "func" and level in ("partition", "flat"):
        trees = [("rx_clk", "rx_clk", "partition")] if level == "partition" else \
            [(f"rx_clk_{k}, u_slice_{k}", f"rx_clk_{k}", f"u_slice_{k}") for k in range(PARTITIONS)]
        for row, clock, where in trees:
            if row not in by_name:
                judge.reported(corner, f"{level} {clock}", False, "no registers found")
                continue
            figures = by_name[row]
            judge.limit(corner, f"{level} {clock} insertion at {where}", figures["latest"], RX_INSERTION)
            judge.limit(corner, f"{level} {clock} insertion at {where}", figures["latest"], RX_INSERTION_AIM,
                        kind="aim")
            judge.limit(corner, f"{level} {clock} skew at {where}", figures["skew"], RX_SKEW)
            capture = [time for instance, time in figures["instances"].items()
                       if re.match(r"(u_slice_\d+/)?u_capture\.", instance)]
            if not capture:
                judge.reported(corner, f"{level} {clock} capture registers", False, "none found")
                continue
            offset = max(abs(time - figures["mean"]) for time in capture)
            judge.limit(corner, f"{level} {clock} capture registers ({len(capture)}) off the tree mean", offset,
                        CAPTURE_OFFSET)

    # Core tree from the block pin
    if mode == "func" and level == "top":
        figures = by_name.get("core_clk")
        if figures is None:
            judge.reported(corner, "top core_clk", False, "no registers found")
        else:
            judge.limit(corner, "top core_clk insertion", figures["latest"], CORE_INSERTION)
            judge.limit(corner, "top core_clk skew", figures["skew"], CORE_SKEW_TOP)
    if mode == "func" and level == "flat":
        every, top = by_name.get("core_clk, all"), by_name.get("core_clk, top")
        if every is None or top is None:
            judge.reported(corner, "flat core_clk", False, "no registers found")
        else:
            judge.limit(corner, "flat core_clk insertion, both levels", every["latest"], CORE_INSERTION)
            judge.limit(corner, "flat core_clk skew within the top", top["skew"], CORE_SKEW_TOP)
            judge.limit(corner, "flat core_clk skew across the hierarchy", every["skew"], CORE_SKEW_HIERARCHY)
            judge.limit(corner, "flat core_clk skew across the hierarchy", every["skew"], CORE_SKEW_HIERARCHY_AIM,
                        kind="aim")

    # Trees without a limit must reach every register
    for clock in (("ring_clk",) if mode == "func" else ("scan_clk",)):
        mine = [sink for sink in sinks if sink["clock"] == clock and sink_kind(sink["master"]) == "register"]
        unclocked = sum(1 for sink in mine if sink["early"] is None)
        text = f"{len(mine)} registers, {unclocked} without a rising arrival"
        judge.reported(corner, f"{level} {clock} built", bool(mine) and not unclocked, text)


def partition_pin_rows(session, views):
    """The top's arrival at each partition clock pin and the view's insertion behind it."""
    corner = session["corner"]
    show(f"    {'pin':<22}{'arrival':>9}{'view earliest':>15}{'view latest':>13}{'registers':>11}   OCV early..late")
    for (instance, port), (early, late, slew) in sorted(session["data"]["pins"].items()):
        if (port == "scan_clk") != (session["mode"] == "shift"):
            continue
        arrival = (early + late) / 2
        first, last = view_insertion(views[corner], port, slew)
        registers = arrival + (first + last) / 2
        show(f"    {instance + '/' + port:<22}{arrival:>9.1f}{first:>15.1f}{last:>13.1f}{registers:>11.1f}"
             f"   {early + first:.1f}..{late + last:.1f}")


def sram_rows(session, registers):
    """Each SRAM clock pin against the mean of its neighbouring registers."""
    show(f"    {'SRAM':<34}{'clock pin':>10}{'neighbours':>12}{'mean':>8}{'pin - mean':>12}")
    found = []
    for name, sram in sorted(session["data"]["srams"].items()):
        pin = (sram["early"] + sram["late"]) / 2
        times = [registers[instance] for instance in sram["feeds"] | sram["loads"] if instance in registers]
        if not times:
            show(f"    {name:<34}{pin:>10.1f}{0:>12}")
            found.append((name, pin, 0, None))
            continue
        mean = sum(times) / len(times)
        found.append((name, pin, len(times), pin - mean))
        show(f"    {name:<34}{pin:>10.1f}{len(times):>12}{mean:>8.1f}{pin - mean:>12.1f}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals at every register of each level and of the flat "
                                                 "hierarchy, checked against the clock tree limits.")
    parser.add_argument("--build", default=os.environ.get("XDB_BUILD", os.path.join(ROOT, "build")))
    parser.add_argument("--work", help="folder for the sessions and the report")
    parser.add_argument("--timer", default=os.environ.get("XDB_TIMER", "openroad"),
                        help="command of the timer, which runs the script of OpenSTA commands")
    parser.add_argument("--jobs", type=int, default=2, help="sessions run side by side, four threads each")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--case", action="append", default=[],
                        help="Tcl file of timer commands sourced after the constraints of every session, "
                             "such as a case from tests/cases")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    work = os.path.abspath(args.work or os.path.join(args.build, "checks", "clocks"))
    cases = [os.path.abspath(case) for case in args.case]
    views_folder = os.path.join(args.build, "xdb_slice", "views")
    views = {corner: os.path.join(views_folder, f"xdb_slice_{name}.lib") for corner, name in VIEW_NAMES.items()}

    # Find the routed netlists, parasitics and views
    try:
        top_netlist, top_spef = final_files(results(args.build, "alvar_xdb"), "alvar_xdb")
        slice_netlist, slice_spef = final_files(results(args.build, "xdb_slice"), "xdb_slice")
        families = thresholds([top_netlist, slice_netlist])
        for case in cases:
            if not os.path.exists(case):
                raise Missing(f"no case file {case}")
        view_lef = os.path.join(views_folder, "xdb_slice.lef")
        if "top" in args.levels:
            for path in [views[corner] for corner in args.corners] + [view_lef]:
                if not os.path.exists(path):
                    raise Missing(f"no timing view {path}")
    except (Missing, OSError) as error:
        say(f"FAIL {error}")
        return UNREADABLE
    say(f"top {top_netlist}")
    say(f"partition {slice_netlist}")
    say(f"thresholds {' '.join(families)}; sessions in {work}")
    for case in cases:
        say(f"case {case}")

    # Check that each net through a partition pin has its piece in both files
    # The timer counts a driver as annotated when only the top's piece of its net is there.
    if "flat" in args.levels:
        ports, gaps = boundary_gaps(top_spef, slice_spef)
        if gaps:
            say(f"FAIL {len(gaps)} partition pins lack a piece of their net, such as")
            for gap in gaps[:10]:
                say(f"  {gap}")
            return UNREADABLE
        say(f"every net through the {ports} pins of each partition has its piece in both files")

    # Count hold repair cells of each level
    show()
    show("  placed cells and hold repair cells")
    show(f"    {'level':<12}{'cells':>8}{'spares':>8}{'without':>9}{'named hold':>12}{'HB master':>11}{'together':>10}"
         f"{'share':>8}{'without':>9}")

    def count_row(level, counts):
        together = counts["named"] + counts["master"]
        logic = counts["cells"] - counts["spares"]
        show(f"    {level:<12}{counts['cells']:>8}{counts['spares']:>8}{logic:>9}{counts['named']:>12}"
             f"{counts['master']:>11}{together:>10}{100 * together / max(1, counts['cells']):>7.2f}%"
             f"{100 * together / max(1, logic):>8.2f}%")

    holds = {}
    for level, netlist in (("partition", slice_netlist), ("top", top_netlist)):
        counts = cell_counts(netlist)
        holds[level] = counts
        count_row(level, counts)
    flat = {key: holds["top"][key] + PARTITIONS * holds["partition"][key] for key in holds["top"]}
    holds["flat"] = flat
    count_row("flat", flat)
    show("    (spares: spare cells; without: cells less the spares; share: hold repair cells over the cells, "
         "with and without the spares)")

    # Run one session for each level, mode and corner
    def session(entry):
        level, mode, corner = entry
        folder = os.path.join(work, f"{level}_{mode}_{corner}")
        os.makedirs(folder, exist_ok=True)
        lefs, libs = corner_files(flow_home, corner, families)
        env = dict(os.environ)
        env.update({"XDB_CLOCK_OUT": folder, "XDB_CLOCK_LEVEL": level, "XDB_CLOCK_MODE": mode,
                    "XDB_CLOCK_CORNER": corner, "XDB_CLOCK_CASES": " ".join(cases),
                    "XDB_CLOCK_LEFS": " ".join(lefs + ([view_lef] if level == "top" else []))})
        if level == "partition":
            env.update({"XDB_CLOCK_LIBS": " ".join(libs), "XDB_CLOCK_NETLISTS": slice_netlist,
                        "XDB_CLOCK_TOP": "xdb_slice", "XDB_CLOCK_SPEF": f"={slice_spef}",
                        "XDB_CLOCK_SDC": os.path.join(ROOT, "flow", "constraints", f"xdb_slice_{mode}.sdc")})
        else:
            env["XDB_CLOCK_SDC"] = os.path.join(ROOT, "flow", "constraints", f"alvar_xdb_{mode}.sdc")
            env["XDB_CLOCK_TOP"] = "alvar_xdb"
        if level == "top":
            env.update({"XDB_CLOCK_LIBS": " ".join(libs + [views[corner]]), "XDB_CLOCK_NETLISTS": top_netlist,
                        "XDB_CLOCK_SPEF": f"={top_spef}",
                        "XDB_SLICE_LATENCY": os.path.join(views_folder, "xdb_slice_latency.tcl")})
        if level == "flat":
            env.update({"XDB_CLOCK_LIBS": " ".join(libs), "XDB_CLOCK_NETLISTS": f"{slice_netlist} {top_netlist}",
                        "XDB_CLOCK_SPEF": " ".join([f"={top_spef}"] + [f"u_slice_{k}={slice_spef}"
                                                                       for k in range(PARTITIONS)]),
                        "XDB_SLICE_LATENCY": os.path.join(folder, "no_view_latency.tcl")})
        say(f"{level} {mode} {corner}: session started")
        path = run_session(args.timer, env, folder)

        # Refuse a session in which a driver with loads lacks parasitics
        excused, missing = annotation(os.path.join(folder, "unannotated.tsv"))
        say(f"{level} {mode} {corner}: drivers without parasitics excused: {excused['no load']} without a load, "
            f"{excused['tie cell']} tie cells")
        if missing:
            raise Missing(f"{len(missing)} drivers with loads lack parasitics, such as\n    "
                          + "\n    ".join(missing[:10]))
        data = read_arrivals(path)
        say(f"{level} {mode} {corner}: {len(data['sinks'])} clock sinks read")
        return {"level": level, "mode": mode, "corner": corner, "data": data}

    # Start the flat sessions first, since they take longest
    entries = [(level, mode, corner) for mode in MODES for corner in CORNERS for level in LEVELS
               if level in args.levels and mode in args.modes and corner in args.corners]
    order = sorted(entries, key=lambda entry: -LEVELS.index(entry[0]))
    sessions, failed = {}, 0
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(entry, pool.submit(session, entry)) for entry in order]
        for entry, future in futures:
            try:
                sessions[entry] = future.result()
            except (Missing, OSError, ValueError, KeyError) as error:
                say(f"FAIL {' '.join(entry)}: {error}")
                failed += 1

    # Map each register to its functional tree
    func_clocks = {}
    for (level, mode, corner), found in sessions.items():
        if mode == "func":
            for sink in found["data"]["sinks"]:
                func_clocks.setdefault(sink["pin"], sink["clock"])

    # Report and judge each session
    judge = Judge()
    summary = {"holds": holds, "sessions": []}
    for entry in entries:
        if entry not in sessions:
            continue
        found = sessions[entry]
        level, mode, corner = entry
        show()
        show(f"  {level}, {mode}, {corner}: clock arrival in ps from the "
             f"{'partition pin' if level == 'partition' else 'block pin (rx_clk_N in a partition from its pin)'}")
        try:
            rows = tree_rows(found, func_clocks)
            print_rows(rows)
            registers = {}
            for name, figures in rows:
                registers.update(figures["instances"])
            record = {"level": level, "mode": mode, "corner": corner,
                      "trees": {name: {key: value for key, value in figures.items() if key != "instances"}
                                for name, figures in rows}}
            if level == "top":
                show()
                partition_pin_rows(found, views)
            if mode == "func" and level != "partition":
                show()
                record["srams"] = sram_rows(found, registers)
            show()
            judge_session(judge, found, rows)
            summary["sessions"].append(record)
        except (Missing, KeyError, ValueError, OSError) as error:
            say(f"FAIL {level} {mode} {corner}: {error}")
            failed += 1

    # Write the figures and give the verdict
    summary["items"] = judge.items
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "clock_tree.json"), "w") as handle:
        json.dump(summary, handle, indent=1, default=list)
    misses = judge.misses()
    show()
    say(f"limits judged at {JUDGED_CORNER}; {len(judge.items)} items, {misses} misses, {failed} unreadable")
    if failed:
        say("FAIL: a session could not be read")
        return UNREADABLE
    say("PASS" if misses == 0 else "FAIL")
    return LIMIT_MISS if misses else 0


if __name__ == "__main__":
    sys.exit(main())
