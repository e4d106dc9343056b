#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from settings import lef_sizes, number, read_settings  # noqa: E402

FLOW = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Layout:
    """The parts of a placed DEF that the checks need, in microns."""

    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise ValueError("no units or die area")
        self.dbu = float(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s+\+ [^;]*?)?) ;", section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None
            self.components[name] = {"master": master, "location": location,
                                     "orient": place.group(4) if place else None}
        self.pins = {}
        for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
            special = "+ SPECIAL" in block
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "special": special,
            }
        self.nets = {}
        for match in re.finditer(r"^\s*- (\S+)((?:\s+\( [^)]* \))*)", section(text, "NETS"), re.M):
            name, body = match.groups()
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section(text, "BLOCKAGES")):
            self.blockages.append([int(value) / self.dbu for value in match.groups()])

    def box(self, name, sizes):
        component = self.components[name]
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["location"]
        return [x, y, x + width, y + height]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed += 1


def cell_sizes(settings, extra):
    tags = [vt.replace("VT", "") for vt in settings["ASAP7_USE_VT"].split()]
    files = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
    files.append(PLATFORM / "lef" / "fakeram_256x128.lef")
    files.extend(extra)
    return lef_sizes(files)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def pin_edge(layout, name):
    x, y = layout.pins[name]["location"]
    x0, y0, x1, y1 = layout.die
    distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
    return min(distances, key=distances.get)


def expected_edge(level, pin):
    if re.match(r"^(phy_rx_data|phy_tx_data|rx_clk|rx_rst_n)", pin):
        return "south"
    if re.match(r"^(ring_in_|ring_clk|ring_rst_n)", pin):
        return "west"
    if pin.startswith("ring_out_"):
        return "east"
    return "north"


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def check_pins(checks, layout, level, plan, partition_boxes):
    signal_pins = {name: pin for name, pin in layout.pins.items() if not pin["special"]}
    unplaced = [name for name, pin in signal_pins.items() if pin["location"] is None]
    checks.report("pins placed", not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)}")
    wrong = [f"{name} on {pin_edge(layout, name)}" for name in signal_pins
             if name not in unplaced and pin_edge(layout, name) != expected_edge(level, name)]
    checks.report("pin sides", not wrong, "PHY south, ring west and east, the rest north"
                  + (f"; misplaced: {wrong[:6]}" if wrong else ""))

    # Check that lanes run west to east, with the receive and transmit bits of a lane side by side
    prefixes = ["phy_rx_data", "phy_tx_data"] if level == "xdb_slice" else \
        [f"phy_{kind}_data_{index}" for index in range(4) for kind in ("rx", "tx")]
    faults = []
    for index in range(1 if level == "xdb_slice" else 4):
        rx, tx = prefixes[2 * index], prefixes[2 * index + 1]
        lanes = []
        for lane in range(18):
            xs = [signal_pins[f"{bus}[{8 * lane + b}]"]["location"][0] for bus in (rx, tx) for b in range(8)
                  if f"{bus}[{8 * lane + b}]" in signal_pins]
            if len(xs) != 16:
                faults.append(f"{rx} lane {lane} has {len(xs)} pins")
                continue
            lanes.append((min(xs), max(xs)))
        for west, east in zip(lanes, lanes[1:]):
            if east[0] <= west[1]:
                faults.append(f"{rx} lanes out of order")
                break
        if partition_boxes:
            box = partition_boxes[f"u_slice_{index}"]
            outside = [lane for lane in lanes if lane[0] < box[0] or lane[1] > box[2]]
            if outside:
                faults.append(f"{rx} not under u_slice_{index}")
    checks.report("PHY lane order", not faults, "lanes west to east, each lane's bits side by side"
                  + (f"; {faults[:4]}" if faults else ""))

    if level == "alvar_xdb" and partition_boxes:
        ranges = [(0, 95), (96, 207), (208, 319), (320, 431)]
        faults = []
        for index, (low, high) in enumerate(ranges):
            box = partition_boxes[f"u_slice_{index}"]
            for bus in ("egress_data", "ingress_data"):
                for number_ in range(low, high + 1):
                    x = signal_pins[f"{bus}[{number_}]"]["location"][0]
                    if x < box[0] - 1e-3 or x > box[2] + 1e-3:
                        faults.append(f"{bus}[{number_}]")
        checks.report("north buses by column", not faults, "each slice's egress and ingress bytes above its column"
                      + (f"; outside: {faults[:4]}" if faults else ""))


def is_spare(name):
    return name.startswith("spare_")


def spare_area(cells, sizes):
    """Cell area of the spare cells among the given components, in um2."""
    return sum(sizes[component["master"]][0] * sizes[component["master"]][1]
               for name, component in cells if is_spare(name))


def check_scan(checks, layout, settings, sizes, level):
    masters = [component["master"] for name, component in layout.components.items() if not is_spare(name)]
    scan = sum(1 for master in masters if master.startswith("SDF"))
    plain = sum(1 for master in masters if re.match(r"^DFF[HL]Q", master))
    spares = sum(1 for name, component in layout.components.items()
                 if is_spare(name) and component["master"].startswith("SDF"))
    checks.report("scan flops", scan > 0 and plain == 0,
                  f"{scan} scan flops, {plain} plain flops left, {spares} spare flops off the chains")

    # Walk each chain from scan_in to scan_out, through buffers and the partitions' own chains
    loads = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    sync_patterns = settings["XDB_SYNC_FIRST_STAGES"].split()
    chains = []
    for entry in settings["XDB_SCAN_CHAINS"].split():
        chains.extend(int(index) for index in entry.split(":")[1].split(","))
    if level == "alvar_xdb":
        chains.extend(range(12))
    def reach(net, index):
        """The next chain element behind net, through buffers and inverter pairs."""
        stack, seen = [(net, 0)], set()
        while stack:
            current, inversions = stack.pop()
            if current is None or (current, inversions % 2) in seen:
                continue
            seen.add((current, inversions % 2))
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin == f"scan_out[{index}]" and inversions % 2 == 0:
                        return "end", None, None
                    continue
                master = layout.components.get(instance, {}).get("master", "")
                if pin == "SI" and master.startswith("SDF") and inversions % 2 == 0:
                    return "flop", instance, net_of.get((instance, "QN"))
                if re.match(r"^scan_in\[\d+\]$", pin) and master == "xdb_slice" and inversions % 2 == 0:
                    return "partition", instance, net_of.get((instance, pin.replace("scan_in", "scan_out")))
                if pin == "A" and re.match(r"^(BUF|HB)", master):
                    stack.append((net_of.get((instance, "Y")), inversions))
                elif pin == "A" and master.startswith("INV"):
                    stack.append((net_of.get((instance, "Y")), inversions + 1))
        return "broken", None, None

    faults = []
    lengths = {}
    for index in sorted(chains):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        flops = 0
        last = None
        kind = "start"
        while flops <= len(layout.components):
            kind, instance, net = reach(net, index)
            if kind in ("end", "broken"):
                break
            flops += 1
            last = instance
        lengths[index] = flops
        if kind != "end" or flops == 0:
            faults.append(f"chain {index} broken after {flops} flops")
        elif last and any(fnmatch.fnmatchcase(re.sub(r"[\\\[\]]", "", last), pattern) for pattern in sync_patterns):
            faults.append(f"chain {index} ends on synchronizer stage {last}")
    detail = ", ".join(f"{index}:{length}" for index, length in sorted(lengths.items()))
    checks.report("scan chains", not faults, f"flops per chain {detail}" + (f"; {faults[:4]}" if faults else ""))

    enable = net_of.get(("PIN", "scan_en"))
    fanout = len([pin for pin in loads.get(enable, []) if pin[0] != "PIN"])
    checks.report("scan_en tree", enable is not None and 0 < fanout <= 64,
                  f"scan_en drives {fanout} pins before its buffer tree")


def check_partition(checks, layout, settings, plan, sizes):
    core = plan["core"]
    cells = [(name, component) for name, component in layout.components.items()]
    area = 0.0
    for name, component in cells:
        width, height = sizes[component["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = number(settings, "XDB_UTILIZATION")
    tolerance = number(settings, "XDB_UTILIZATION_TOLERANCE")
    utilization = 100 * area / core_area
    spares = spare_area(cells, sizes)
    checks.report("utilization", abs(utilization - target) <= tolerance,
                  f"{utilization:.1f}% of the core with scan flops, taps and spare cells "
                  f"({100 * (area - spares) / core_area:.1f}% without the {spares:.1f} um2 of spares), "
                  f"target {target:.0f} +/- {tolerance:.0f}")
    outside = [name for name, component in cells
               if component["location"] and not (core[0] - 1e-3 <= component["location"][0] <= core[2]
                                                 and core[1] - 1e-3 <= component["location"][1] <= core[3])]
    checks.report("keep-outs", not outside, f"{len(outside)} cells outside the core")
    return {}


def check_top(checks, layout, settings, plan, sizes):
    core = plan["core"]
    macros = {name: component for name, component in layout.components.items()
              if component["master"] in ("xdb_slice", "fakeram_256x128")}
    partitions = {name: layout.box(name, sizes) for name, component in macros.items()
                  if component["master"] == "xdb_slice"}
    srams = {name: layout.box(name, sizes) for name, component in macros.items()
             if component["master"] == "fakeram_256x128"}

    # Check macro orientation
    turned = [f"{name} {ORIENTATIONS.get(component['orient'])}" for name, component in macros.items()
              if ORIENTATIONS.get(component["orient"]) not in ("R0", "MY")]
    checks.report("macro orientation", not turned and len(srams) == 12,
                  f"{len(srams)} SRAMs and {len(partitions)} partitions in R0 or MY" + (f"; {turned}" if turned else ""))

    # Check the partitions' row on the south edge, u_slice_0 at the west, and the channels between them
    names = sorted(partitions, key=lambda name: partitions[name][0])
    order = [re.sub(r"^.*(u_slice_\d+)$", r"\1", name) for name in names]
    bottoms = {round(partitions[name][1], 3) for name in names}
    strip = number(settings, "XDB_PORT_STRIP")
    south = len(bottoms) == 1 and min(bottoms) - core[1] <= strip + 2.2
    checks.report("partitions on the south edge", order == [f"u_slice_{index}" for index in range(4)] and south,
                  f"order {order}, bottom at {sorted(bottoms)} um, core starts at {core[1]} um")
    channels = [partitions[east][0] - partitions[west][2] for west, east in zip(names, names[1:])]
    limit = number(settings, "XDB_CHANNEL_MAX")
    checks.report("channels", channels and max(channels) <= limit and min(channels) > 0,
                  f"{', '.join(f'{width:.2f}' for width in channels)} um, at most {limit:.0f}")

    # Check the SRAM pairs above their columns, pin edges facing a shared channel
    faults = []
    for index in range(4):
        column = partitions[[name for name in names if name.endswith(f"u_slice_{index}")][0]]
        for bank in ("a", "b"):
            found = [name for name in srams if f"u_rxbuf_{bank}_ram_{index}" in name]
            if len(found) != 1 or srams[found[0]][0] < column[0] - 1e-3 or srams[found[0]][2] > column[2] + 1e-3:
                faults.append(f"rxbuf_{bank}_{index} not above u_slice_{index}")
    for west, east in (("u_rxbuf_a_ram_", "u_rxbuf_b_ram_"), ("u_replay_ram_0", "u_replay_ram_1"),
                       ("u_replay_ram_2", "u_replay_ram_3")):
        for index in range(4) if west.endswith("_") else [None]:
            left = [name for name in srams if (west + str(index) if index is not None else west) in name]
            right = [name for name in srams if (east + str(index) if index is not None else east) in name]
            if len(left) != 1 or len(right) != 1:
                faults.append(f"{west}{index} pair missing")
                continue
            pair = sorted([left[0], right[0]], key=lambda name: srams[name][0])
            if ORIENTATIONS[macros[pair[0]]["orient"]] != "MY" or ORIENTATIONS[macros[pair[1]]["orient"]] != "R0":
                faults.append(f"{pair} pin edges do not face each other")
    checks.report("SRAM pairs", not faults, "A_k and B_k above partition k, pairs facing their channel"
                  + (f"; {faults[:4]}" if faults else ""))

    # Check keep-outs: no cell in a partition channel or a macro halo, no short row beside an SRAM
    halo = number(settings, "MACRO_ROWS_HALO_X")
    cells = {name: component for name, component in layout.components.items() if name not in macros}
    intruders = []
    channel_boxes = [[partitions[west][2], partitions[west][1], partitions[east][0], partitions[west][3]]
                     for west, east in zip(names, names[1:])]
    keep_out = channel_boxes + [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
                                for box in list(partitions.values()) + list(srams.values())]
    for name, component in cells.items():
        if component["location"] is None or component["master"].startswith(PHYSICAL):
            continue
        box = layout.box(name, sizes)
        if any(overlap(box, other) for other in keep_out):
            intruders.append(name)
    short = [row for row in layout.rows if row[2] - row[0] < 16.0 - 1e-3
             and any(row[1] >= box[1] - halo - 1e-3 and row[1] < box[3] + halo for box in srams.values())]
    lowest = min(partitions[name][1] for name in names)
    strip_rows = [row for row in layout.rows if row[1] + 0.27 <= lowest - halo + 1e-3]
    full = strip_rows and all(abs(row[0] - core[0]) < 0.1 and abs(row[2] - core[2]) < 0.1 for row in strip_rows)
    checks.report("keep-outs", not intruders and not short and full,
                  f"{len(intruders)} cells in channels or halos, {len(short)} row pieces under 16 um beside SRAMs, "
                  f"{len(strip_rows)} full-width port rows along the south edge")

    # Measure own cells and SRAMs over the core less partitions and channels
    area = 0.0
    for name, component in cells.items():
        width, height = sizes[component["master"]]
        area += width * height
    sram_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in srams.values())
    blocked = sum((box[2] - box[0]) * (box[3] - box[1]) for box in list(partitions.values()) + channel_boxes)
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    utilization = 100 * (area + sram_area) / free
    target = number(settings, "XDB_UTILIZATION")
    tolerance = number(settings, "XDB_UTILIZATION_TOLERANCE")
    spares = spare_area(cells.items(), sizes)
    checks.report("utilization", abs(utilization - target) <= tolerance,
                  f"{utilization:.1f}% (own cells {area:.0f} um2 with {spares:.0f} um2 of spare cells, and SRAMs "
                  f"{sram_area:.0f} um2, over {free:.0f} um2; {100 * (area - spares + sram_area) / free:.1f}% "
                  f"without the spares), target {target:.0f} +/- {tolerance:.0f}")

    # Check the outline
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    ratio = width / height
    aspect = number(settings, "XDB_ASPECT")
    checks.report("outline", abs(ratio - aspect) <= 0.3, f"{width:.1f} x {height:.1f} um, {ratio:.2f}:1, about {aspect}:1")
    return {name.split(".")[-1]: box for name, box in partitions.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["xdb_slice", "alvar_xdb"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--plan", required=True, help="floorplan.json of the level")
    parser.add_argument("--settings", help="level settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--partition-lef", help="partition abstract, for the top")
    args = parser.parse_args()

    checks = Checks()
    try:
        settings = read_settings(args.settings or FLOW / args.level / "config.mk")
        plan = json.loads(Path(args.plan).read_text())
        print(f"check: {args.level} from {args.def_file}")
        layout = Layout(args.def_file)
        extra = [args.partition_lef] if args.partition_lef else []
        if args.level == "alvar_xdb" and not extra:
            extra = [str(Path(args.plan).parent.parent / "xdb_slice" / "views" / "xdb_slice.lef")]
        sizes = cell_sizes(settings, extra)
        unknown = sorted({component["master"] for component in layout.components.values()} - set(sizes))
        if unknown:
            raise ValueError(f"no LEF size for {unknown[:5]}")
    except (OSError, ValueError, KeyError, SystemExit) as error:
        print(f"FAIL  read: {error}")
        return 1

    try:
        layer = settings.get("MAX_ROUTING_LAYER")
        wanted = "M5" if args.level == "xdb_slice" else "M7"
        high_pins = [name for name, pin in layout.pins.items() if not pin["special"] and pin["layer"]
                     and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > LAYERS.index(wanted)]
        checks.report("routing layers", layer == wanted and settings.get("MIN_ROUTING_LAYER") == "M2" and not high_pins,
                      f"settings route M2 to {layer}, level allows {wanted}, {len(high_pins)} pins above it")
        if args.level == "xdb_slice":
            boxes = check_partition(checks, layout, settings, plan, sizes)
        else:
            boxes = check_top(checks, layout, settings, plan, sizes)
        check_pins(checks, layout, args.level, plan, boxes)
        check_scan(checks, layout, settings, sizes, args.level)
    except (KeyError, ValueError, TypeError, IndexError, SystemExit) as error:
        print(f"FAIL  read: {type(error).__name__} {error}")
        return 1

    print(f"check: {args.level} {'failed ' + str(checks.failed) + ' checks' if checks.failed else 'passed'}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
