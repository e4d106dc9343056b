#!/usr/bin/env python3
"""Floorplan sizes"""

import argparse
import json
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from settings import lef_sizes, netlist_cells, number, read_settings  # noqa: E402

FLOW = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Macro origins on this grid keep their pins on the top's M4 and M5 tracks and their rows on the site grid.
MACRO_GRID_X = 0.432
MACRO_GRID_Y = 2.16
SRAM = "fakeram_256x128"
PARTITION = "xdb_slice"
PARTITIONS = 4


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def cell_library(settings):
    tags = [vt.replace("VT", "") for vt in settings["ASAP7_USE_VT"].split()]
    files = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
    files.append(PLATFORM / "lef" / f"{SRAM}.lef")
    return lef_sizes(files)


def scan_area(netlist, settings, sizes, skip=()):
    """Cell area of a netlist once every plain flop is swapped for its scan twin."""
    swap = dict(pair.split(":") for pair in settings["XDB_SCAN_SWAP"].split())
    area = 0.0
    flops = 0
    unknown = set()
    for master, _ in netlist_cells(netlist):
        if master in skip:
            continue
        base, _, flavour = master.partition("_ASAP7_75t_")
        if base in swap:
            master = f"{swap[base]}_ASAP7_75t_{flavour}"
            flops += 1
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    if unknown:
        raise SystemExit(f"floorplan: no LEF size for {sorted(unknown)}")
    return area, flops


def write_outputs(out, plan):
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    die = " ".join(f"{value:.3f}" for value in plan["die"])
    core = " ".join(f"{value:.3f}" for value in plan["core"])
    (out / "floorplan.mk").write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
    lines = ["# Floorplan values", "set ::floorplan [dict create \\"]
    for key, value in plan.items():
        if isinstance(value, dict):
            inner = " ".join(f"{name} {{{' '.join(str(v) for v in item)}}}" if isinstance(item, list)
                             else f"{name} {item}" for name, item in value.items())
            lines.append(f"  {key} {{{inner}}} \\")
        elif isinstance(value, list):
            lines.append(f"  {key} {{{' '.join(str(v) for v in value)}}} \\")
        else:
            lines.append(f"  {key} {value} \\")
    lines.append("]")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")


def plan_partition(args):
    settings = read_settings(FLOW / "xdb_slice" / "config.mk")
    top = read_settings(FLOW / "alvar_xdb" / "config.mk")
    sizes = cell_library(settings)
    area, flops = scan_area(args.netlist, settings, sizes)
    cells = len(netlist_cells(args.netlist))
    utilization = number(settings, "XDB_UTILIZATION") / 100
    growth = number(settings, "XDB_PLACEMENT_GROWTH")
    core_area = area * growth / utilization
    print(f"floorplan: {cells} cells, {flops} scan flops, {area:.1f} um2 with scan")

    # Estimate the top, whose width sets the partition's
    sram_width, sram_height = sizes[SRAM]
    srams = 12 * sram_width * sram_height
    top_cells = number(top, "XDB_PLANNED_CELLS") * area / cells
    top_free = (top_cells * number(top, "XDB_PLACEMENT_GROWTH") + srams) / (number(top, "XDB_UTILIZATION") / 100)
    channel = snap_up(number(top, "XDB_CHANNEL"), MACRO_GRID_X)
    width = math.sqrt(core_area)
    for _ in range(50):
        height = core_area / width
        top_area = PARTITIONS * core_area + (PARTITIONS - 1) * channel * height + top_free
        top_width = math.sqrt(number(top, "XDB_ASPECT") * top_area)
        width = (top_width - (PARTITIONS - 1) * channel) / PARTITIONS
    print(f"floorplan: top estimate {top_width:.1f} x {top_area / top_width:.1f} um")

    # Snap the width so that the copies and their channels stay on the top's grid
    margin = 2 * ROW_HEIGHT
    die_width = snap_up(width, MACRO_GRID_X)
    core_height = snap_up(core_area / (die_width - 2 * margin), ROW_HEIGHT)
    die_height = core_height + 2 * margin
    core = [margin, margin, snap_down(die_width - margin, SITE_WIDTH), die_height - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    plan = {
        "level": "xdb_slice",
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core": [round(value, 3) for value in core],
        "cells": cells,
        "scan_flops": flops,
        "cell_area": round(area, 2),
        "utilization_target": utilization,
        "utilization_planned": round(area * growth / core_area, 4),
    }
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, "
          f"{100 * plan['utilization_planned']:.1f}% planned")
    return plan


def plan_top(args):
    settings = read_settings(FLOW / "alvar_xdb" / "config.mk")
    sizes = cell_library(settings)
    sizes.update(lef_sizes([args.partition_lef]))
    part_width, part_height = sizes[PARTITION]
    sram_width, sram_height = sizes[SRAM]
    instances = netlist_cells(args.netlist)
    sram_count = sum(1 for master, _ in instances if master == SRAM)
    partition_count = sum(1 for master, _ in instances if master == PARTITION)
    if partition_count != PARTITIONS:
        raise SystemExit(f"floorplan: {partition_count} partitions in the netlist, expected {PARTITIONS}")
    area, flops = scan_area(args.netlist, settings, sizes, skip=(SRAM, PARTITION))
    cells = len(instances) - sram_count - partition_count
    srams = sram_count * sram_width * sram_height
    print(f"floorplan: {cells} own cells, {flops} scan flops, {area:.1f} um2 with scan, {sram_count} SRAMs")

    # Put the partitions in a row along the south edge, flush with the core's sides
    utilization = number(settings, "XDB_UTILIZATION") / 100
    growth = number(settings, "XDB_PLACEMENT_GROWTH")
    channel = snap_up(number(settings, "XDB_CHANNEL"), MACRO_GRID_X)
    strip = snap_up(number(settings, "XDB_PORT_STRIP"), MACRO_GRID_Y)
    margin_x = 2 * MACRO_GRID_X
    margin_y = MACRO_GRID_Y
    core_width = PARTITIONS * part_width + (PARTITIONS - 1) * channel
    blocked = PARTITIONS * part_width * part_height + (PARTITIONS - 1) * channel * part_height
    core_height = (blocked + (area * growth + srams) / utilization) / core_width
    least = strip + part_height + number(settings, "XDB_SRAM_CLEARANCE") + sram_height
    core_height = snap_up(max(core_height, least), MACRO_GRID_Y)
    core = [margin_x, margin_y, margin_x + core_width, margin_y + core_height]
    die = [0.0, 0.0, core[2] + margin_x, core[3] + margin_y]
    partitions = {}
    for index in range(PARTITIONS):
        x = core[0] + index * (part_width + channel)
        partitions[f"u_slice_{index}"] = [round(x, 3), round(core[1] + strip, 3), "R0"]

    # Pair the SRAMs across shared channels: A_k and B_k above partition k, replay 0/1 and 2/3 across
    # the partition channels. Every pair is MY then R0 from west to east, so the pins face each other.
    sram_channel = snap_up(number(settings, "XDB_SRAM_CHANNEL"), SITE_WIDTH)
    sram_y = snap_down(core[3] - sram_height, MACRO_GRID_Y)
    srams_placed = {}

    def place_pair(west_name, east_name, west_x):
        srams_placed[west_name] = [round(west_x, 3), round(sram_y, 3), "MY"]
        srams_placed[east_name] = [round(west_x + sram_width + sram_channel, 3), round(sram_y, 3), "R0"]

    def channel_centre(index):
        return core[0] + (index + 1) * part_width + index * channel + channel / 2

    # Build the west half from the core's west edge and mirror the east half from its east edge
    place_pair("u_rxbuf_a_ram_0", "u_rxbuf_b_ram_0", core[0])
    place_pair("u_replay_ram_0", "u_replay_ram_1", channel_centre(0) - sram_channel / 2 - sram_width)
    place_pair("u_rxbuf_a_ram_1", "u_rxbuf_b_ram_1", srams_placed["u_replay_ram_1"][0] + sram_width)
    pair_width = 2 * sram_width + sram_channel
    place_pair("u_rxbuf_a_ram_3", "u_rxbuf_b_ram_3", core[2] - pair_width)
    place_pair("u_replay_ram_2", "u_replay_ram_3", channel_centre(2) - sram_channel / 2 - sram_width)
    place_pair("u_rxbuf_a_ram_2", "u_rxbuf_b_ram_2", srams_placed["u_replay_ram_2"][0] - pair_width)
    for west, east in (("u_rxbuf_b_ram_0", "u_replay_ram_0"), ("u_replay_ram_3", "u_rxbuf_a_ram_3")):
        if srams_placed[east][0] < srams_placed[west][0] + sram_width - 1e-3:
            raise SystemExit(f"floorplan: {west} and {east} overlap; the partitions are too narrow")
    centre = srams_placed["u_rxbuf_a_ram_2"][0] - srams_placed["u_rxbuf_b_ram_1"][0] - sram_width

    free = core_width * core_height - blocked
    plan = {
        "level": "alvar_xdb",
        "die": [round(value, 3) for value in die],
        "core": [round(value, 3) for value in core],
        "cells": cells,
        "scan_flops": flops,
        "cell_area": round(area, 2),
        "sram_area": round(srams, 2),
        "utilization_target": utilization,
        "utilization_planned": round((area * growth + srams) / free, 4),
        "channel": round(channel, 3),
        "port_strip": round(strip, 3),
        "sram_channel": round(sram_channel, 3),
        "centre_channel": round(centre, 3),
        "partitions": partitions,
        "srams": srams_placed,
    }
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um ({ratio:.2f}:1), "
          f"{100 * plan['utilization_planned']:.1f}% planned, centre channel {centre:.1f} um")
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["xdb_slice", "alvar_xdb"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.level == "xdb_slice":
        plan = plan_partition(args)
    else:
        if not args.partition_lef:
            parser.error("the top needs --partition-lef")
        plan = plan_top(args)
    write_outputs(Path(args.out), plan)


if __name__ == "__main__":
    main()
