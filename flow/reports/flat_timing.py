#!/usr/bin/env python3
# Flat timing report

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TAG = "flat"

PARTITIONS = 4
INSERTION_LIMIT = 600.0
SKEW_LIMIT = 100.0
SESSIONS = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
          "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEF_TAGS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}


def say(message):
    print(f"{TAG}: {message}", flush=True)


class Missing(Exception):
    pass


def results(build, level):
    return os.path.join(build, level, "results", "asap7", level, "base")


def final_files(folder, level):
    files = [os.path.join(folder, f"6_final.{kind}") for kind in ("v", "spef")]
    for path in files:
        if not os.path.exists(path):
            raise Missing(f"{level}: no routed {os.path.basename(path)} in {folder}")
    return files


def thresholds(netlists):
    """The Vt families that the netlists use, from the cells' name suffixes."""
    found = set()
    for path in netlists:
        with open(path) as handle:
            found.update(re.findall(r"_ASAP7_75t_(SL|R|L)\b", handle.read()))
    if not found:
        raise Missing("no ASAP7 cell in the netlists")
    return [VT_NAMES[tag] for tag in ("R", "L", "SL") if tag in found]


def corner_files(flow_home, corner, families):
    platform = os.path.join(flow_home, "platforms", "asap7")
    libs = [os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}")
            for vt in families for group, release in GROUPS.items()]
    libs.append(os.path.join(platform, "lib", "NLDM", "fakeram_256x128.lib"))
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{LEF_TAGS[vt]}_1x_220121a.lef") for vt in families]
    lefs.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))
    for path in libs + lefs:
        if not os.path.exists(path):
            raise Missing(f"no file {path}")
    return lefs, libs


def run_session(timer, env, folder):
    log = os.path.join(folder, "timing.log")
    command = timer.split() + ["-exit", "-no_init", "-no_splash", "-threads", "4",
                               os.path.join(HERE, "flat_timing.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "FLAT done" not in text:
        raise Missing(f"the timing run ended with code {result.returncode} (log {log}):\n"
                      + "\n".join(text.splitlines()[-12:]))
    return text


def slacks(text):
    found = {}
    for word, slack, tns in re.findall(r"^FLAT slack (\w+) (\S+) (\S+)$", text, re.M):
        found[word] = (float(slack), float(tns))
    if set(found) != {"setup", "hold"}:
        raise Missing("the log holds no worst slack")
    return found


def annotation(path):
    """Drivers that the parasitics leave out: those excused, by reason, and those with loads."""
    excused = {"no load": 0, "tie cell": 0}
    missing = []
    with open(path) as handle:
        for line in handle:
            kind, pin, master, loads = line.rstrip("\n").split("\t")
            if kind == "none" and master.startswith("TIE"):
                excused["tie cell"] += 1
            elif kind == "none" and int(loads) == 0:
                excused["no load"] += 1
            else:
                missing.append(f"{pin} ({master}, {loads} loads{', in part' if kind == 'partial' else ''})")
    return excused, missing


def spef_nets(path):
    """Names of a SPEF file's ports, of its nets and of the instance pins that its nets reach."""
    names = {}
    ports = set()
    nets = set()
    pins = set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET "):
                section = "net"
                key = line.split()[1]
                nets.add(names.get(key, key))
            elif line[:1] == "*" and line[1:2].isdigit() and section in ("map", "ports"):
                key, _, rest = line.rstrip("\n").partition(" ")
                if section == "map":
                    names[key] = rest.replace("\\", "")
                else:
                    ports.add(names.get(key, key))
            elif section == "ports" and line.strip() and line[:1] != "*":
                ports.add(line.split()[0])
            elif line.startswith("*I ") and section == "net":
                instance, _, pin = line.split()[1].rpartition(":")
                pins.add((names.get(instance, instance), pin))
    return ports, nets, pins


def boundary_gaps(top_spef, slice_spef):
    """Partition pins whose net lacks its piece in either file."""
    ports, nets, _ = spef_nets(slice_spef)
    _, _, pins = spef_nets(top_spef)
    gaps = [f"{port} has no net in the partition's file" for port in sorted(ports - nets)]
    for k in range(PARTITIONS):
        reached = {pin for instance, pin in pins if instance == f"u_slice_{k}"}
        gaps += [f"u_slice_{k}/{port} is on no net of the top's file" for port in sorted(ports - reached)]
    return len(ports), gaps


def drop_net(spef, net, folder):
    """A copy of a SPEF file without the net of this name or of this driver pin (INSTANCE/PIN)."""
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(spef))
    names = {}
    dropped = False
    block = []
    with open(spef) as source, open(copy, "w") as target:
        for line in source:
            if line[:1] == "*" and line[1:2].isdigit() and not block:
                key, _, name = line.rstrip("\n").partition(" ")
                names.setdefault(key, name.replace("\\", ""))
            if line.startswith("*D_NET "):
                block = [line]
                continue
            if not block:
                target.write(line)
                continue
            block.append(line)
            if line.startswith("*END"):
                key = block[0].split()[1]
                drivers = [entry.split()[1] for entry in block if entry.startswith("*I ") and entry.split()[2] == "O"]
                drivers = ["/".join(names.get(part, part) for part in driver.rsplit(":", 1)) for driver in drivers]
                if net == names.get(key, key) or net in drivers:
                    dropped = True
                else:
                    target.writelines(block)
                block = []
    if not dropped:
        raise Missing(f"no net {net} in {spef}")
    return copy


def boundary_paths(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("{")
    if start < 0:
        return []
    checks = json.loads(text[start:]).get("checks", [])
    return [(check["slack"] * 1e12, check["startpoint"], check["endpoint"]) for check in checks]


def sink_level(pin):
    match = re.match(r"(u_slice_\d+)/", pin)
    return match.group(1) if match else "top"


def clock_sinks(path):
    """Per level: the midway arrival of each core_clk register, in ps."""
    levels = {}
    with open(path) as handle:
        for line in handle:
            pin, early, late = line.rstrip("\n").split("\t")
            levels.setdefault(sink_level(pin), []).append((float(early) + float(late)) / 2)
    if not levels:
        raise Missing(f"no core_clk register found in {path}")
    return levels


def main():
    parser = argparse.ArgumentParser(description="Setup, hold and core_clk skew of the top timed flat with its partitions.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--top", help="results folder of the routed top")
    parser.add_argument("--partition", help="results folder of the routed partition that the top holds")
    parser.add_argument("--work", help="folder for the timing runs and reports")
    parser.add_argument("--timer", default=os.environ.get("XDB_TIMER", "openroad"),
                        help="command of the timer, which runs the script of OpenSTA commands")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions run side by side")
    parser.add_argument("--only", action="append", metavar="MODE_CORNER",
                        help="run only these sessions, such as func_SS")
    parser.add_argument("--drop-net", action="append", metavar="NET",
                        help="leave the partition's net of this name or driver pin (INSTANCE/PIN) out of its "
                             "parasitics, which must fail the check")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    top_folder = args.top or results(args.build, "alvar_xdb")
    slice_folder = args.partition or results(args.build, "xdb_slice")
    work = args.work or os.path.join(args.build, "checks", "flat")
    misses = 0

    # Find both levels' routed netlists and parasitics
    try:
        top_netlist, top_spef = final_files(top_folder, "alvar_xdb")
        slice_netlist, slice_spef = final_files(slice_folder, "xdb_slice")
        families = thresholds([top_netlist, slice_netlist])
    except (Missing, OSError) as error:
        say(f"FAIL {error}")
        return 1
    say(f"top {top_netlist}")
    say(f"partition {slice_netlist}, {PARTITIONS} copies")
    say(f"thresholds {' '.join(families)}; report in {work}")
    for number, net in enumerate(args.drop_net or []):
        try:
            slice_spef = drop_net(slice_spef, net, os.path.join(work, f"dropped_{number}"))
        except (Missing, OSError) as error:
            say(f"FAIL {error}")
            return 1
        say(f"partition parasitics without net {net}: {slice_spef}")

    # Check that each net through a partition pin has its piece in both files
    # The timer joins the two pieces at the pin, and it still counts the driver as annotated when the
    # partition's piece is missing, so a missing piece shows only here.
    ports, gaps = boundary_gaps(top_spef, slice_spef)
    if gaps:
        say(f"FAIL {len(gaps)} partition pins lack a piece of their net, such as")
        for gap in gaps[:10]:
            say(f"  {gap}")
        misses += 1
    else:
        say(f"every net through the {ports} pins of each partition has its piece in both files")
    sessions = [entry for entry in SESSIONS if not args.only or f"{entry[0]}_{entry[1]}" in args.only]
    if not sessions:
        say(f"FAIL no session among {', '.join(args.only)}")
        return 1

    # Run one session for each mode and corner
    def session(entry):
        mode, corner, _ = entry
        folder = os.path.join(work, f"{mode}_{corner}")
        os.makedirs(folder, exist_ok=True)
        lefs, libs = corner_files(flow_home, corner, families)
        env = dict(os.environ)
        env.update({
            "XDB_FLAT_OUT": folder, "XDB_FLAT_MODE": mode, "XDB_FLAT_CORNER": corner,
            "XDB_FLAT_LEFS": " ".join(lefs), "XDB_FLAT_LIBS": " ".join(libs),
            "XDB_FLAT_NETLISTS": f"{slice_netlist} {top_netlist}",
            "XDB_FLAT_SPEF": " ".join([f"={top_spef}"] + [f"u_slice_{k}={slice_spef}" for k in range(PARTITIONS)]),
            "XDB_FLAT_SDC": os.path.join(ROOT, "flow", "constraints", f"alvar_xdb_{mode}.sdc"),
            "XDB_SLICE_LATENCY": os.path.join(folder, "no_view_latency.tcl"),
        })
        say(f"{mode} {corner}: timing run started")
        return folder, run_session(args.timer, env, folder)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(entry, pool.submit(session, entry)) for entry in sessions]
        outcomes = []
        for entry, future in futures:
            try:
                outcomes.append((entry, *future.result()))
            except (Missing, OSError) as error:
                say(f"FAIL {entry[0]} {entry[1]}: {error}")
                misses += 1

    # Judge setup at the slow corner and hold at the fast one
    print(flush=True)
    print(f"  {'mode':<6}{'corner':<7}{'setup WNS':>11}{'setup TNS':>12}{'hold WNS':>10}{'hold TNS':>11}  result", flush=True)
    for (mode, corner, judged), folder, text in outcomes:
        try:
            found = slacks(text)
            excused, missing = annotation(os.path.join(folder, "unannotated.tsv"))
            say(f"{mode} {corner}: drivers without parasitics excused: {excused['no load']} without a load, "
                f"{excused['tie cell']} tie cells")
            if missing:
                say(f"FAIL {mode} {corner}: {len(missing)} drivers with loads lack parasitics, such as")
                for name in missing[:10]:
                    say(f"  {name}")
            good = found[judged][0] >= 0
            misses += (not good) + bool(missing)
            setup, hold = found["setup"], found["hold"]
            print(f"  {mode:<6}{corner:<7}{setup[0]:>11.2f}{setup[1]:>12.2f}{hold[0]:>10.2f}{hold[1]:>11.2f}"
                  f"  {judged} {'PASS' if good else 'FAIL'}, parasitics {'FAIL' if missing else 'PASS'}", flush=True)
        except (Missing, OSError, ValueError) as error:
            say(f"FAIL {mode} {corner}: {error}")
            misses += 1

    # Print the worst paths through a partition boundary
    for (mode, corner, judged), folder, text in outcomes:
        try:
            paths = boundary_paths(os.path.join(folder, f"boundary_{judged}.json"))
        except (OSError, ValueError) as error:
            say(f"FAIL {mode} {corner}: boundary paths unreadable: {error}")
            misses += 1
            continue
        print(f"\n  worst {judged} paths through a partition boundary, {mode} {corner} (ps)", flush=True)
        if not paths:
            print("    none", flush=True)
        for slack, start, end in sorted(paths)[:10]:
            print(f"    {slack:>8.1f}  {start} -> {end}", flush=True)

    # Judge core_clk insertion and skew over both levels
    for (mode, corner, judged), folder, text in outcomes:
        if mode != "func":
            continue
        try:
            levels = clock_sinks(os.path.join(folder, "core_clk_sinks.tsv"))
        except (Missing, OSError, ValueError) as error:
            say(f"FAIL core_clk {corner}: {error}")
            misses += 1
            continue
        every = [time for times in levels.values() for time in times]
        print(f"\n  core_clk insertion, {corner} (ps)", flush=True)
        print(f"    {'level':<11}{'registers':>10}{'least':>8}{'mean':>8}{'most':>8}", flush=True)
        for level in sorted(levels, key=lambda name: (name != "top", name)):
            times = levels[level]
            print(f"    {level:<11}{len(times):>10}{min(times):>8.1f}{sum(times) / len(times):>8.1f}{max(times):>8.1f}",
                  flush=True)
        skew = max(every) - min(every)
        good = max(every) <= INSERTION_LIMIT and skew <= SKEW_LIMIT
        misses += not good
        print(f"    {'all':<11}{len(every):>10}{min(every):>8.1f}{sum(every) / len(every):>8.1f}{max(every):>8.1f}"
              f"  skew {skew:.1f}  {'PASS' if good else 'FAIL'} (insertion {INSERTION_LIMIT:.0f}, skew {SKEW_LIMIT:.0f})",
              flush=True)

    say(f"{'PASS' if misses == 0 else 'FAIL'}: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
