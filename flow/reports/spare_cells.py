#!/usr/bin/env python3
# Spare cells of a level

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

import numpy

HERE = Path(__file__).resolve().parent
FLOW = HERE.parent
sys.path.insert(0, str(FLOW))
from check_floorplan import PHYSICAL, Layout, cell_sizes  # noqa: E402
from settings import number, read_settings  # noqa: E402

TAG = "spares"
MACROS = ("xdb_slice", "fakeram_256x128")
NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
FAILED = 1
UNREADABLE = 2


def say(message):
    print(f"{TAG}: {message}", flush=True)


def pin_directions(paths):
    """Return {macro: {pin: direction}} from LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
                pin = None
    return directions


def centre(layout, name, sizes):
    x0, y0, x1, y1 = layout.box(name, sizes)
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or routed level")
    parser.add_argument("level", choices=["xdb_slice", "alvar_xdb"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--plan", help="floorplan.json of the level (default: the core that the rows span)")
    parser.add_argument("--settings", help="level settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--partition-lef", help="partition abstract, for the top")
    parser.add_argument("--out", help="file for the report")
    args = parser.parse_args()

    # Read the layout, the settings and the cells' sizes and pins
    try:
        settings = read_settings(args.settings or FLOW / args.level / "config.mk")
        pitch = number(settings, "XDB_SPARE_PITCH")
        reach = number(settings, "XDB_SPARE_REACH")
        share_low, share_high = (float(value) for value in settings["XDB_SPARE_SHARE"].split())
        content = {}
        for entry in settings["XDB_SPARE_CELLS"].split():
            kind, cell, count = entry.split(":")
            content[kind] = (cell, int(count))
        say(f"{args.level} from {args.def_file}")
        layout = Layout(args.def_file)
        if args.plan:
            core = json.loads(Path(args.plan).read_text())["core"]
        else:
            heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(layout.rows, key=lambda row: row[1]),
                                                                    sorted(layout.rows, key=lambda row: row[1])[1:])} - {0})
            core = [min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
                    max(row[2] for row in layout.rows), max(row[1] for row in layout.rows) + heights[0]]
        extra = [args.partition_lef] if args.partition_lef else []
        if args.level == "alvar_xdb" and not extra:
            extra = [str(Path(args.def_file).parents[5] / "xdb_slice" / "views" / "xdb_slice.lef")]
        sizes = cell_sizes(settings, extra)
        library = [Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
                   / f"asap7sc7p5t_28_{vt.replace('VT', '')}_1x_220121a.lef" for vt in settings["ASAP7_USE_VT"].split()]
        directions = pin_directions(library)
        unknown = sorted({component["master"] for component in layout.components.values()} - set(sizes))
        if unknown:
            raise ValueError(f"no LEF size for {unknown[:5]}")
    except (OSError, ValueError, KeyError, IndexError, SystemExit) as error:
        say(f"FAIL read: {error}")
        return UNREADABLE

    # Sort the placed cells into spares and logic
    faults = []
    islands = {}
    logic = []
    for name, component in layout.components.items():
        master = component["master"]
        if master.startswith(PHYSICAL) or master in MACROS:
            continue
        if component["location"] is None:
            faults.append(f"{name} unplaced")
            continue
        if not name.startswith("spare_"):
            logic.append(name)
            continue
        match = NAME.match(name)
        if not match:
            faults.append(f"{name} does not follow spare_<col>_<row>_<type>_<n>")
            continue
        column, row, kind, _ = match.groups()
        islands.setdefault((int(column), int(row)), []).append((kind, name, master))

    # Check each island's content, its ties and its open outputs
    connections = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            connections[(instance, pin)] = net
    loads = {}
    for net, pins in layout.nets.items():
        loads[net] = [(instance, pin) for instance, pin in pins]
    spare_area = 0.0
    by_type = {kind: 0 for kind in content}
    for (column, row), members in sorted(islands.items()):
        prefix = f"spare_{column}_{row}"
        counts = {}
        for kind, name, master in members:
            counts[kind] = counts.get(kind, 0) + 1
            if kind not in content or content[kind][0] != master:
                faults.append(f"{name} is {master}")
                continue
            by_type[kind] += 1
            width, height = sizes[master]
            spare_area += width * height
            for pin, direction in directions.get(master, {}).items():
                net = connections.get((name, pin))
                if direction == "INPUT" and net != f"{prefix}_lo":
                    faults.append(f"{name}/{pin} on {net}, not {prefix}_lo")
                elif direction == "OUTPUT" and kind == "tielo" and net != f"{prefix}_lo":
                    faults.append(f"{name}/{pin} drives {net}, not {prefix}_lo")
                elif direction == "OUTPUT" and kind != "tielo" and net is not None:
                    others = [load for load in loads.get(net, []) if load != (name, pin)]
                    if others:
                        faults.append(f"{name}/{pin} drives {len(others)} pins on {net}")
        wanted = {kind: count for kind, (cell, count) in content.items()}
        if counts != wanted:
            faults.append(f"{prefix} holds {counts}")
        for net in (f"{prefix}_lo", f"{prefix}_hi"):
            strangers = [instance for instance, _ in loads.get(net, []) if not instance.startswith(prefix + "_")]
            if strangers:
                faults.append(f"{net} reaches {strangers[:3]}")
    spare_nets = [net for net in layout.nets if net.startswith("spare_")
                  and not re.match(r"^spare_\d+_\d+_(lo|hi|.*_open)$", net)]
    if spare_nets:
        faults.append(f"nets named like spares: {spare_nets[:3]}")

    # Measure the reach of each type from every logic cell
    # Distances run between cell centres, in a straight line.
    spares = sum(by_type.values())
    placed = len(logic) + spares
    share = 100.0 * spares / placed if placed else 0.0
    points = numpy.array([centre(layout, name, sizes) for name in logic]) if logic else numpy.zeros((0, 2))
    reaches = {}
    for kind in content:
        places = [centre(layout, name, sizes) for members in islands.values() for found, name, _ in members
                  if found == kind]
        if not places or not len(points):
            reaches[kind] = (math.inf, None)
            continue
        places = numpy.array(places)
        nearest = numpy.full(len(points), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - place[0], points[:, 1] - place[1]))
        worst = int(numpy.argmax(nearest))
        reaches[kind] = (float(nearest[worst]), logic[worst])

    # Place the islands against their grid nodes
    columns = math.ceil(round((core[2] - core[0]) / pitch, 6))
    rows = math.ceil(round((core[3] - core[1]) / pitch, 6))
    step_x = (core[2] - core[0]) / columns
    step_y = (core[3] - core[1]) / rows
    moved = []
    for (column, row), members in sorted(islands.items()):
        node = (core[0] + (column + 0.5) * step_x, core[1] + (row + 0.5) * step_y)
        boxes = [layout.box(name, sizes) for _, name, _ in members]
        middle = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        offset = math.hypot(middle[0] - node[0], middle[1] - node[1])
        if offset > max(step_x, step_y) / 4:
            moved.append(f"{column}_{row} ({offset:.1f} um)")
    dropped = [f"{column}_{row}" for row in range(rows) for column in range(columns) if (column, row) not in islands]

    # Report and judge
    lines = [
        f"level {args.level}, {args.def_file}",
        f"grid: pitch {pitch:g} um set, {columns} x {rows} nodes at {step_x:.1f} x {step_y:.1f} um",
        f"islands: {len(islands)} of {columns * rows} nodes; moved {', '.join(moved) or 'none'}; "
        f"dropped {', '.join(dropped) or 'none'}",
        f"spare cells: {spares} ({', '.join(f'{kind} {count}' for kind, count in by_type.items())}), "
        f"{spare_area:.1f} um2",
        f"placed cells: {placed} with spares, {len(logic)} without; spare share {share:.2f}% "
        f"(limits {share_low:g} to {share_high:g}%)",
    ]
    for kind, (distance, name) in reaches.items():
        lines.append(f"reach {kind}: {distance:.1f} um at {name} (limit {reach:g} um)")
    for line in lines:
        say(line)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")

    worst = max(distance for distance, _ in reaches.values())
    checks = [
        ("islands complete and tied", not faults, "; ".join(faults[:6]) or f"{len(islands)} islands"),
        ("share of placed cells", share_low <= share <= share_high, f"{share:.2f}%"),
        ("reach of every type", worst <= reach, f"worst {worst:.1f} um"),
    ]
    failed = 0
    for name, passed, detail in checks:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        failed += not passed
    say(f"{args.level} {'failed ' + str(failed) + ' checks' if failed else 'passed'}")
    return FAILED if failed else 0


if __name__ == "__main__":
    sys.exit(main())
