#!/usr/bin/env python3
# Gray pointer bus report

import argparse
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TAG = "gray"

SKEW_LIMIT = 150.0
DELAY_LIMIT = 800.0
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
          "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
LEF_TAGS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
PARTITIONS = 4


def say(message):
    print(f"{TAG}: {message}", flush=True)


class Missing(Exception):
    pass


def results(build, level):
    return os.path.join(build, level, "results", "asap7", level, "base")


def layout(build, level, spef_given):
    """The newest placed or routed DEF of a level, whether it is routed, and its extracted SPEF if any."""
    folder = results(build, level)
    found = [os.path.join(folder, f"{stem}.def") for stem in ("6_final", "3_place")]
    found = [path for path in found if os.path.exists(path)]
    if not found:
        raise Missing(f"{level}: no placed or routed DEF in {folder}")
    def_file = max(found, key=os.path.getmtime)
    routed = os.path.basename(def_file) == "6_final.def"
    spef = spef_given.get(level)
    if spef is None and routed and os.path.exists(os.path.join(folder, "6_final.spef")):
        spef = os.path.join(folder, "6_final.spef")
    if spef is not None and not os.path.exists(spef):
        raise Missing(f"{level}: no SPEF {spef}")
    return def_file, routed, spef


def corner_files(flow_home, build, level, corner, word, with_view):
    platform = os.path.join(flow_home, "platforms", "asap7")
    thresholds = os.environ.get("ASAP7_USE_VT", "RVT LVT").split()
    libs = []
    for vt in thresholds:
        for group, release in GROUPS.items():
            libs.append(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}"))
    libs.append(os.path.join(platform, "lib", "NLDM", "fakeram_256x128.lib"))
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{LEF_TAGS[vt]}_1x_220121a.lef") for vt in thresholds]
    lefs.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))
    note = ""
    if with_view:
        views = os.path.join(build, "xdb_slice", "views")
        view = os.path.join(views, f"xdb_slice_{word}.lib")
        if not os.path.exists(view):
            # Without a typical view the slow one drives the pins, which only sets their slew
            view = os.path.join(views, "xdb_slice_slow.lib")
            note = f"partition view {os.path.basename(view)}"
        if not os.path.exists(view):
            raise Missing(f"no partition timing view in {views}")
        libs.append(view)
        lefs.append(os.path.join(views, "xdb_slice.lef"))
    for path in libs + lefs:
        if not os.path.exists(path):
            raise Missing(f"no file {path}")
    return lefs, libs, note


def run_router(router, env, folder, log_name):
    log = os.path.join(folder, log_name)
    command = router.split() + ["-exit", "-no_init", "-no_splash", "-threads", "4",
                                os.path.join(HERE, "gray_buses.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            print("\n".join(handle.read().splitlines()[-12:]), flush=True)
        raise Missing(f"the timing run ended with code {result.returncode} (log {log})")


def read_checks(path):
    if not os.path.exists(path):
        raise Missing(f"no report {path}")
    with open(path) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    checks = []
    position = text.find("{")
    while 0 <= position < len(text):
        block, position = decoder.raw_decode(text, position)
        checks.extend(block.get("checks", []))
        position = text.find("{", position)
    return checks


def bit_delay(check, reference):
    """Delay in ps from the launching clock pin, or from a named pin, to the endpoint."""
    end = check["data_arrival_time"]
    if reference is None:
        clock_path = check.get("source_clock_path") or []
        launch = check["source_path"][0]["instance"]
        if not clock_path or clock_path[-1].get("instance") != launch:
            raise Missing(f"the clock path of {check['startpoint']} does not reach its register")
        start = clock_path[-1]["arrival"]
    else:
        points = [point for point in check["source_path"] if point["pin"] == reference]
        if not points:
            raise Missing(f"path to {check['endpoint']} does not pass {reference}")
        start = points[0]["arrival"]
    delay = (end - start) * 1e12
    if delay < 0:
        raise Missing(f"path to {check['endpoint']} reads {delay:.1f} ps, which cannot be")
    return delay


def measure(folder, mode, level):
    """Per bus and bit: endpoint, late and early delay."""
    buses = {}
    if mode == "level" and level == "xdb_slice":
        names = [(("xdb_slice", bit), f"eb_wr_ptr_gray_{bit}", None) for bit in range(64)]
    else:
        names = []
        for partition in range(PARTITIONS):
            for bit in range(64):
                pin = f"u_slice_{partition}/eb_wr_ptr_gray[{bit}]"
                reference = pin if mode == "level" else None
                names.append(((f"u_slice_{partition}", bit), f"u_slice_{partition}.eb_wr_ptr_gray_{bit}", reference))
    for (bus, bit), stem, reference in names:
        late_file = os.path.join(folder, f"{stem}.max.json")
        if not os.path.exists(late_file):
            continue
        late = read_checks(late_file)
        early = read_checks(os.path.join(folder, f"{stem}.min.json"))
        if not late or not early:
            raise Missing(f"no path for {bus} bit {bit}")
        endpoints = sorted({check["endpoint"] for check in late})
        if reference is not None or mode == "flat":
            strays = [name for name in endpoints if not name.endswith("/D")]
            if strays:
                raise Missing(f"{bus} bit {bit} reaches {', '.join(strays)}, which is no register input")
        buses.setdefault(bus, {})[bit] = {
            "start": late[0]["startpoint"],
            "endpoints": endpoints,
            "max": max(bit_delay(check, reference) for check in late),
            "min": min(bit_delay(check, reference) for check in early),
        }
    if not buses:
        raise Missing(f"no pointer bit reported in {folder}")
    return buses


def report(title, parasitics, table, out):
    """Print one table per bus and return the number of misses."""
    misses = 0
    lines = []
    for bus in sorted({bus for corner in table.values() for bus in corner}):
        bits = sorted(next(iter(table.values()))[bus])
        first = next(iter(table.values()))[bus]
        lines.append("")
        lines.append(f"{title}: {bus} ({parasitics})")
        for bit in bits:
            lines.append(f"  bit {bit}: {first[bit]['start']} -> {', '.join(first[bit]['endpoints'])}")
        header = f"  {'corner':<7}" + "".join(f"{'bit ' + str(bit) + ' max/min':>18}" for bit in bits)
        header += f"{'skew':>8}{'delay':>8}  result"
        lines.append(header)
        for corner, buses in table.items():
            entries = buses[bus]
            skew = max(entries[bit]["max"] for bit in bits) - min(entries[bit]["min"] for bit in bits)
            delay = max(entries[bit]["max"] for bit in bits)
            good = skew <= SKEW_LIMIT and delay < DELAY_LIMIT
            misses += not good
            cells = "".join(f"{entries[bit]['max']:>10.1f}/{entries[bit]['min']:<7.1f}" for bit in bits)
            lines.append(f"  {corner:<7}{cells}{skew:>8.1f}{delay:>8.1f}  {'PASS' if good else 'FAIL'}")
    for line in lines:
        print(line, flush=True)
    with open(out, "a") as handle:
        handle.write("\n".join(lines) + "\n")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Delay and skew of every Gray write-pointer bus.")
    parser.add_argument("levels", nargs="*", metavar="LEVEL",
                        help="xdb_slice, alvar_xdb or flat; all three by default")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--work", help="folder for the timing runs and the report")
    parser.add_argument("--router", default=os.environ.get("XDB_ROUTER"),
                        help="command of the router, which runs the script of OpenROAD commands")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="extracted parasitics of a level, in place of estimates")
    args = parser.parse_args()
    levels = args.levels or ["xdb_slice", "alvar_xdb", "flat"]
    if not args.router:
        parser.error("give the router's command with --router or XDB_ROUTER")
    if not set(levels) <= {"xdb_slice", "alvar_xdb", "flat"}:
        parser.error(f"unknown level among {levels}")

    # Time the levels first, since the flat run reads the netlists that they write
    if "flat" in levels:
        levels = levels + ["xdb_slice", "alvar_xdb"]
    levels = [level for level in ("xdb_slice", "alvar_xdb", "flat") if level in levels]

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    work = args.work or os.path.join(args.build, "checks", "gray")
    spef_given = dict(entry.split("=", 1) for entry in args.spef)
    os.makedirs(work, exist_ok=True)
    out = os.path.join(work, "gray_buses.rpt")
    with open(out, "w") as handle:
        handle.write(f"Gray pointer buses: skew limit {SKEW_LIMIT:.0f} ps, delay limit {DELAY_LIMIT:.0f} ps, in ps\n")
    say(f"limits: skew {SKEW_LIMIT:.0f} ps, delay {DELAY_LIMIT:.0f} ps; report in {out}")

    misses = 0
    written = {}
    for level in levels:
        try:
            mode = "flat" if level == "flat" else "level"
            top = "alvar_xdb" if level == "flat" else level
            if mode == "flat":
                missing = [name for name in ("xdb_slice", "alvar_xdb") if name not in written]
                if missing:
                    raise Missing("no netlist from the level run of " + " and ".join(missing))
            def_file, routed, spef = layout(args.build, top, spef_given)
            sdc = os.path.join(ROOT, "flow", "constraints", f"{top}_func.sdc")
            parasitics = f"extracted {spef}" if spef else "estimated from placement"
            if mode == "flat":
                parasitics = "levels: " + ", ".join(f"{name} {written[name][1]}" for name in ("alvar_xdb", "xdb_slice"))
            say(f"{level}: {def_file if mode == 'level' else 'both netlists'}, {parasitics}")
            table = {}
            for number, (corner, word) in enumerate(CORNERS):
                folder = os.path.join(work, level, corner)
                shutil.rmtree(folder, ignore_errors=True)
                os.makedirs(folder)
                lefs, libs, note = corner_files(flow_home, args.build, top, corner, word,
                                                mode == "level" and top == "alvar_xdb")
                env = dict(os.environ)
                env.update({
                    "XDB_GRAY_MODE": mode, "XDB_GRAY_LEVEL": top, "XDB_GRAY_OUT": folder,
                    "XDB_GRAY_LEFS": " ".join(lefs), "XDB_GRAY_LIBS": " ".join(libs),
                    "XDB_GRAY_SDC": sdc, "XDB_GRAY_DEF": def_file, "XDB_GRAY_TREE": "1" if routed else "0",
                    "XDB_SLICE_LATENCY": os.path.join(args.build, "xdb_slice", "views", "xdb_slice_latency.tcl"),
                    "XDB_GRAY_RC": os.path.join(flow_home, "platforms", "asap7", "setRC.tcl"),
                    "XDB_GRAY_WRITE": "1" if mode == "level" and number == 0 else "0",
                    "XDB_GRAY_SPEF": spef or "",
                })
                if mode == "flat":
                    slice_netlist, slice_spef = written["xdb_slice"][0]
                    top_netlist, top_spef = written["alvar_xdb"][0]
                    env["XDB_GRAY_NETLISTS"] = f"{slice_netlist} {top_netlist}"
                    entries = [f"={top_spef}"] + [f"u_slice_{k}={slice_spef}" for k in range(PARTITIONS)]
                    env["XDB_GRAY_SPEF"] = " ".join(entries)
                    env["XDB_GRAY_LEFS"] = " ".join(path for path in lefs if "xdb_slice" not in path)
                say(f"{level} {corner}: timing run{' (' + note + ')' if note else ''}")
                run_router(args.router, env, folder, "timing.log")
                if mode == "level" and number == 0:
                    netlist = os.path.join(folder, f"{top}.v")
                    estimate = spef or os.path.join(folder, f"{top}.spef")
                    if not os.path.exists(netlist) or not os.path.exists(estimate):
                        raise Missing(f"{level}: the first run wrote no netlist or SPEF in {folder}")
                    written[top] = ((netlist, estimate), parasitics)
                table[corner] = measure(folder, mode, top)
            title = {"xdb_slice": "partition, pointer register to pin",
                     "alvar_xdb": "top, partition pin to synchronizer",
                     "flat": "flat, pointer register to synchronizer"}[level]
            misses += report(title, parasitics, table, out)
        except (Missing, OSError, ValueError, KeyError) as error:
            say(f"FAIL {level}: {error}")
            misses += 1

    say(f"{'PASS' if misses == 0 else 'FAIL'}: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
