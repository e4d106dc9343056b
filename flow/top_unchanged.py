#!/usr/bin/env python3
# Compare the top's own cell in two streams

import argparse
import sys

import klayout.db as db


def say(message):
    print(f"top unchanged: {message}", flush=True)


def own_content(layout, cell_name):
    """The top cell's own shapes by layer and its instances, with nothing of the cells below."""
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"top unchanged: no cell {cell_name}")
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    instances = sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())
    return shapes, instances


def compare(base, released, cell_name):
    """Differences between the two streams' top cells, as lines."""
    base_shapes, base_instances = own_content(base, cell_name)
    shapes, instances = own_content(released, cell_name)
    misses = []
    for key in sorted(set(base_shapes) | set(shapes)):
        left = base_shapes.get(key, db.Region())
        right = shapes.get(key, db.Region())
        difference = left ^ right
        if not difference.is_empty():
            misses.append(f"layer {key[0]}/{key[1]}: {difference.count()} shapes differ")
    if base_instances != instances:
        moved = sorted(set(base_instances) ^ set(instances))
        misses.append(f"instances differ: {moved[:3]}")
    return misses, len(base_instances), sum(region.count() for region in base_shapes.values())


def main():
    parser = argparse.ArgumentParser(description="Check that a metal ECO below the top left the top's own cell alone")
    parser.add_argument("--base", required=True, help="the top's stream before the ECO")
    parser.add_argument("--released", required=True, help="the top's stream with the changed partition")
    parser.add_argument("--cell", default="alvar_xdb")
    parser.add_argument("--move", help="instance of the released stream to move by 1 um first, to see the check fail")
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    released = db.Layout()
    released.read(args.released)
    if args.move:
        cell = released.cell(args.cell)
        for inst in cell.each_inst():
            if released.cell(inst.cell_index).name == args.move:
                inst.transform(db.Trans(db.Vector(int(1 / released.dbu), 0)))
                say(f"moved one {args.move} by 1 um in the released stream")
                break
        else:
            raise SystemExit(f"top unchanged: no instance of {args.move}")
    misses, instances, shapes = compare(base, released, args.cell)
    say(f"{args.cell}: {instances} instances and {shapes} own shapes in the base")
    for line in misses:
        say(f"FAIL {line}")
    if misses:
        sys.exit(1)
    say(f"PASS {args.cell}'s own shapes and instances are the base's")


if __name__ == "__main__":
    main()
