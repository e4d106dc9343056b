#!/usr/bin/env python3
# Picture of the metal ECO's spares

import argparse
import json
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Layout, cell_sizes
from settings import read_settings

WIDTH = 1200
LOGIC = (150, 150, 150)
TAPS = (60, 60, 60)
SPARE = (230, 40, 40)
USED = ((255, 230, 0), (40, 220, 60))
MOVED = (0, 200, 230)


def write_png(image, path):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a level with its spare cells and the ones that an ECO used")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", nargs="+", required=True, help="plan.json of each metal ECO, in order")
    parser.add_argument("--settings", required=True, help="the level's config.mk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    sizes = cell_sizes(read_settings(args.settings), [])
    if len(args.plan) > len(USED):
        raise SystemExit(f"metal image: colours for {len(USED)} ECOs only")
    used = []
    moved = set()
    for path in args.plan:
        with open(path) as handle:
            plan = json.load(handle)
        used.append({gate["spare"] for gate in plan["gates"]})
        moved.update(edit["instance"] for edit in plan["edits"])
    every_used = set().union(*used)
    scale = WIDTH / layout.die[2]
    width = int(layout.die[2] * scale) + 1
    height = int(layout.die[3] * scale) + 1
    image = numpy.zeros((height, width, 3), numpy.uint8)

    def fill(box, colour, grow=0):
        x0, y0, x1, y1 = [int(value * scale) for value in box]
        image[max(0, height - 1 - y1 - grow):height - y0 + grow, max(0, x0 - grow):x1 + 1 + grow] = colour

    # Draw the logic, then the spares, then the used spares and the cells whose pins moved on top
    for name, component in layout.components.items():
        if component["location"] is None or name.startswith(("spare_", "FILLER")):
            continue
        fill(layout.box(name, sizes), TAPS if component["master"].startswith("TAPCELL") else LOGIC)
    for name, component in layout.components.items():
        if component["location"] is not None and name.startswith("spare_") and name not in every_used:
            fill(layout.box(name, sizes), SPARE, 1)
    for name in sorted(moved):
        key = name if name in layout.components else name.replace("[", "\\[").replace("]", "\\]")
        if key in layout.components:
            fill(layout.box(key, sizes), MOVED, 3)
    for names, colour in zip(used, USED):
        for name in sorted(names):
            fill(layout.box(name, sizes), colour, 3)
    write_png(image, args.out)
    counts = ", ".join(f"{len(names)} used by ECO {index + 1}" for index, names in enumerate(used))
    print(f"metal image: {args.out}, spares {counts}, {len(moved)} cells with moved pins")


if __name__ == "__main__":
    main()
