#!/usr/bin/env python3
# Top GDS for hand-off

import argparse
import shutil
import sys

import klayout.db as db

TAG = "handoff"


def say(message):
    print(f"{TAG}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def contents(layout, cell):
    """Distinct shapes per layer, and instances per child cell, of one cell without its children."""
    shapes = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = len({str(shape) for shape in cell.shapes(index).each()})
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def tree(layout, top):
    """Contents of a cell and of every cell below it, by name."""
    found = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        found[cell.name] = contents(layout, cell)
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the top's GDS against its partition and SRAM and write one stream.")
    parser.add_argument("--top", required=True, help="GDS of the routed top")
    parser.add_argument("--partition", required=True, help="GDS of the routed partition")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True, help="cell list to write")
    args = parser.parse_args()

    # Read both streams
    top = db.Layout()
    top.read(args.top)
    part = db.Layout()
    part.read(args.partition)
    say(f"read {args.top} and {args.partition}")

    # Check the top cells
    names = [cell.name for cell in top.top_cells()]
    if names != ["alvar_xdb"]:
        fail(f"the top's stream has top cells {names}, not alvar_xdb alone")
    names = [cell.name for cell in part.top_cells()]
    if names != ["xdb_slice"]:
        fail(f"the partition's stream has top cells {names}, not xdb_slice alone")
    placed = contents(top, top.cell("alvar_xdb"))[1]
    if placed.get("xdb_slice") != 4 or placed.get("fakeram_256x128") != 12:
        fail(f"the top places {placed.get('xdb_slice', 0)} partitions and {placed.get('fakeram_256x128', 0)} SRAMs")

    # Merge the partition unless the top already holds it whole
    # The flow streams the top with the partition's GDS, so its copy must match the partition's own
    # stream cell for cell. An empty copy is filled from the partition's stream. Shapes are compared as
    # distinct shapes, because the flow's merge draws each library cell's shapes twice, once from the
    # kit's stream and once from the partition's, and the copies coincide.
    wanted = tree(part, part.cell("xdb_slice"))
    held = tree(top, top.cell("xdb_slice"))
    merged = False
    if held == {"xdb_slice": ({}, {})}:
        say("the top's xdb_slice cell is empty, merging the partition's stream")
        target = top.cell("xdb_slice")
        target.copy_tree(part.cell("xdb_slice"))
        merged = True
    else:
        differ = sorted(name for name in set(wanted) | set(held) if wanted.get(name) != held.get(name))
        if differ:
            fail(f"the top's copy of xdb_slice differs from the partition's stream in {len(differ)} cells, "
                 f"such as {', '.join(differ[:5])}")
        say(f"the top's stream already holds xdb_slice whole ({len(held)} cells, same shapes as the partition's stream)")

    # Check the SRAM cell
    # The kit's fakeram_256x128 comes with an abstract only, so its cell stays empty in every stream.
    sram = top.cell("fakeram_256x128")
    if sram is None:
        fail("the top's stream has no fakeram_256x128 cell")
    sram_empty = sram.is_empty() and sram.child_cells() == 0
    say(f"fakeram_256x128 is {'empty, since the kit has no layout of it' if sram_empty else 'drawn'}")

    # Write the stream and its cell list
    if merged:
        top.write(args.out)
    else:
        shutil.copyfile(args.top, args.out)
    check = db.Layout()
    check.read(args.out)
    if [cell.name for cell in check.top_cells()] != ["alvar_xdb"]:
        fail(f"{args.out} does not read back with alvar_xdb as its only top cell")
    with open(args.cells, "w") as handle:
        handle.write("cell,placed_in_top,distinct_shapes,children,empty\n")
        top_cell = check.cell("alvar_xdb")
        counts = contents(check, top_cell)[1]
        for index in [top_cell.cell_index()] + sorted(top_cell.called_cells(), key=lambda i: check.cell(i).name):
            cell = check.cell(index)
            shapes = sum(contents(check, cell)[0].values())
            handle.write(f"{cell.name},{counts.get(cell.name, 0)},{shapes},{cell.child_cells()},"
                         f"{'yes' if cell.is_empty() else 'no'}\n")
    say(f"wrote {args.out} with top cell alvar_xdb and {check.cells()} cells, list in {args.cells}")
    say("done")


if __name__ == "__main__":
    main()
