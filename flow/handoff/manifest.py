#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import datetime
import glob
import hashlib
import json
import os
import sys

TAG = "handoff"
LEVELS = ("xdb_slice", "alvar_xdb")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
WORDS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def say(message):
    print(f"{TAG}: {message}", flush=True)


def published(handoff):
    """{corner: file} of each level and mode, as the constraint step wrote them."""
    found = {}
    for level in LEVELS:
        for mode in MODES:
            path = os.path.join(handoff, "logs", f"constraints_{level}_{mode}.published")
            with open(path) as handle:
                for line in handle:
                    corner, name = line.rstrip("\n").split("\t")
                    found[(level, mode, corner)] = os.path.relpath(name, handoff)
    return found


# The partition's views: those of the metal ECO once it has run
VIEWS = {"folder": "build/xdb_slice/views", "target": "make views-slice"}


def sources(handoff):
    """Each hand-off file with the command and inputs that made it."""
    made = {}
    router = "the router"
    made["gds/alvar_xdb.gds"] = ("``flow/handoff/gds.py``, a copy of the top's ``6_final.gds`` after KLayout checked its top "
                                 "cell and its ``xdb_slice`` cell against the partition's own stream")
    made["gds/alvar_xdb_cells.csv"] = "``flow/handoff/gds.py``, the cells of that stream"
    made["lef/alvar_xdb.lef"] = f"``flow/handoff/abstract.tcl`` in {router}, ``write_abstract_lef`` on the top's ``6_final.odb``"
    made["lef/xdb_slice.lef"] = f"copy of ``{VIEWS['folder']}/xdb_slice.lef`` (``{VIEWS['target']}``)"
    for corner, word in WORDS.items():
        made[f"lib/alvar_xdb_{word}.lib"] = (f"``flow/handoff/timing_model.tcl`` in {router}, ``write_timing_model`` with the {corner} "
                                             f"libraries alone and ``alvar_xdb_func.sdc`` read with ``TIMING_VIEW=1``")
        made[f"lib/xdb_slice_{word}.lib"] = f"copy of ``{VIEWS['folder']}/xdb_slice_{word}.lib`` (``{VIEWS['target']}``)"
        made[f"lib/xdb_phy_{word}.lib"] = f"copy of ``views/xdb_phy_{word}.lib``"
    for level in LEVELS:
        made[f"netlist/{level}.v"] = f"copy of ``build/signoff/{level}/layout/final.v``, the netlist that sign-off read"
        made[f"pins/{level}_pins.csv"] = f"``flow/handoff/abstract.tcl`` in {router}, on the {level} ``6_final.odb``"
        for corner in CORNERS:
            made[f"spef/{level}_{corner}.spef"] = f"copy of ``build/signoff/{level}/parasitics/{corner}.spef``"
    corners = {}
    for (level, mode, corner), name in published(handoff).items():
        corners.setdefault((level, mode, name), []).append(corner)
    for (level, mode, name), listed in corners.items():
        made[name] = (f"``flow/handoff/constraints.tcl`` in {router}, ``flow/constraints/{level}_{mode}.sdc`` with "
                      f"sign-off's reference registers of {' '.join(listed)}")
    made["reports/gray_buses.rpt"] = "copy of ``build/checks/gray/gray_buses.rpt`` (``flow/reports/gray_buses.py``)"
    made["reports/gray_buses_flat.csv"] = "``flow/handoff/crossings.py``, the flat rows of that report"
    return made


def table(rows, widths=None):
    """A list-table in reStructuredText."""
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--layouts", help="build folder whose levels hold the released layouts (the build by default)")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--readback", required=True, help="table that the read-back wrote")
    args = parser.parse_args()
    build = os.path.dirname(os.path.abspath(args.handoff))
    if args.layouts and os.path.basename(os.path.normpath(args.layouts)) == "released":
        VIEWS.update(folder="build/xdb_slice/views_metal", target="make views-metal")

    # Match the folder against the list
    made = sources(args.handoff)
    present = {os.path.relpath(path, args.handoff) for path in glob.glob(os.path.join(args.handoff, "*", "*"))
               if not path.startswith(os.path.join(args.handoff, "logs"))}
    missing = sorted(set(made) - present)
    unknown = sorted(present - set(made))
    if missing or unknown:
        say(f"FAIL missing {missing}, not listed {unknown}")
        return 1
    empty = [name for name in made if os.path.getsize(os.path.join(args.handoff, name)) == 0]
    if empty:
        say(f"FAIL empty files {empty}")
        return 1

    # Collect the sign-off verdicts, the arrivals and the read-back figures
    verdicts = {}
    for level in LEVELS:
        with open(os.path.join(build, "signoff", level, "report.json")) as handle:
            verdicts[level] = json.load(handle)["verdict"]
    files = published(args.handoff)
    arrivals = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.handoff, "logs", f"constraints_{level}_{mode}_{corner}.references")
                with open(path) as handle:
                    for line in handle:
                        clock, pin, early, late = line.rstrip("\n").split("\t")
                        arrivals.append((f"``{files[(level, mode, corner)]}``", corner, clock, f"``{pin}``", early, late))
    with open(args.readback) as handle:
        readback = list(csv.DictReader(handle))
    with open(os.path.join(args.handoff, "gds", "alvar_xdb_cells.csv")) as handle:
        cells = list(csv.DictReader(handle))
    with open(os.path.join(args.handoff, "reports", "gray_buses_flat.csv")) as handle:
        crossings = list(csv.DictReader(handle))

    # Write the manifest
    lines = ["==================", "Alvar-XDB hand-off", "==================", ""]
    lines += [f"These files were written by ``make handoff`` at commit ``{args.commit}`` ({args.tree}), from the routed "
              "layouts below and the sign-off runs of both levels, whose verdicts were "
              f"{verdicts['xdb_slice']} (``xdb_slice``) and {verdicts['alvar_xdb']} (``alvar_xdb``).", ""]
    layout_rows = [("level", "layout", "sha256", "modified (UTC)")]
    for level in LEVELS:
        path = os.path.join(args.layouts or build, level, "results", "asap7", level, "base", "6_final.def")
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()[:12]
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")
        layout_rows.append((level, f"``{os.path.relpath(os.path.realpath(path), os.path.realpath(build))}``", f"``{digest}``", stamp))
    lines += table(layout_rows)

    lines += ["Files", "=====", ""]
    rows = [("file", "bytes", "made by")]
    for name in sorted(made):
        rows.append((f"``{name}``", f"{os.path.getsize(os.path.join(args.handoff, name)):,}", made[name]))
    lines += table(rows, (30, 12, 58))

    sram = [cell for cell in cells if cell["cell"] == "fakeram_256x128"]
    lines += ["Notes", "=====", ""]
    lines += ["The GDS is the top's own stream, which the flow already merged with the partition's stream. Its only top "
              "cell is ``alvar_xdb``, which places 4 ``xdb_slice`` and 12 ``fakeram_256x128``. The ``xdb_slice`` cell "
              "matches the partition's stream cell for cell. "
              + ("The SRAM cell ``fakeram_256x128`` is empty, because the kit ships the SRAM as an abstract and a "
                 "Liberty view with no layout, so you must put the memory's own layout in its place."
                 if sram and sram[0]["empty"] == "yes" else "The SRAM cell is drawn."), ""]
    lines += ["The netlists and SPEF files are those that sign-off read. The SPEF files were taken from the sign-off "
              "runs' parasitics folders, one for each corner that sign-off times. The kit has one set of extraction "
              "rules, so the three files of a level hold the same wires.", ""]
    lines += ["The top's timing models cover the functional mode. The partition's views were written by "
              f"``{VIEWS['target']}`` from its routed layout.", ""]
    lines += ["Each constraint file reads alone and needs no procedure of the sign-off command. It holds the "
              "committed constraints of its level and mode as sign-off timed them, written out with every loop and "
              "variable resolved. The port budgets count from the mean clock arrival at the registers, and each "
              "clock's budgets name the register that sign-off found nearest that mean, with ``-reference_pin``, so "
              "that the timer credits the clock path that a port's register shares with it. Sign-off picks that "
              "register in each of its sessions, one a mode and corner. A mode has one file where the three "
              "corners agree and one a corner otherwise. Clocks are propagated in every file.", ""]
    lines += table([("file", "corner", "clock", "reference register", "early (ps)", "late (ps)")] + arrivals)

    lines += ["Read-back", "=========", ""]
    lines += ["Every constraint file was read alone in a fresh session of the router's timer, on its level's hand-off "
              "netlist and SPEF of each corner that it serves, the top with the partition's hand-off abstract and "
              "Liberty view. No read gave a warning, none defined the sign-off command's SDC procedures, each named "
              "sign-off's reference registers, and each gave sign-off's worst setup and hold slack within 5 ps.", ""]
    rows = [("item", "file", "figure", "read alone (ps)", "sign-off (ps)")]
    for row in readback:
        rows.append((row["item"], f"``{row['file']}``", row["figure"], row["slack_ps"], row["signoff_ps"]))
    lines += table(rows)
    lines += ["The top's abstract and its three timing models were parsed in one session, and each model has the "
              "abstract's signal pins, which match the pin table of the routed top. The abstract has the supply pins "
              "``VDD`` and ``VSS``. Four bad inputs were refused: a constraint file that names a port the partition "
              "lacks and one that sources the sign-off command's SDC procedures (both in ``tests/cases``), the "
              "partition's own functional file at SS with its ``core_clk`` budgets counted from another register "
              "than sign-off's, and a Gray report with one bus over its skew limit.", ""]
    lines += ["Not read back: the GDS beyond its cell tree, the PHY view (a copy of the committed file), the pin "
              "tables beyond the comparison above, and the top's timing models in a parent design.", ""]

    lines += ["Gray pointer crossings", "======================", ""]
    worst = {}
    for row in crossings:
        key = (row["bus"], row["corner"])
        worst[key] = (row["bus_skew_ps"], row["bus_delay_ps"], row["result"])
    rows = [("bus", "corner", "skew (ps)", "delay (ps)", "result")]
    rows += [(bus, corner, *values) for (bus, corner), values in worst.items()]
    lines += ["``reports/gray_buses_flat.csv`` gives each bit of each bus flat across both levels, against 150 ps of "
              "skew and 800 ps of delay.", ""]
    lines += table(rows)

    out = os.path.join(args.handoff, "MANIFEST.rst")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    say(f"manifest of {len(made)} files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
