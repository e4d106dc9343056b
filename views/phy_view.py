#!/usr/bin/env python3
"""PHY timing view"""

import argparse
import gzip
import os
import re
from pathlib import Path

HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CELL = "xdb_phy"
MODULES = 4
PHY_BITS = 144

# Budgets at the block's pins, in ps and fF
RX_LAUNCH = 350.0
TX_SETUP = 350.0
TX_HOLD = 0.0
PIN_LOAD = 5.0
DRIVER = "BUFx4_ASAP7_75t_R"
DRIVER_SLEW = 20.0

HEADER = """/*
 * Timing view of the die-to-die PHY as Alvar-XDB sees it, {corner} corner.
 * Written by views/phy_view.py, which is kept beside this file; change the script and run it again
 * rather than editing this file.
 *
 * The PHY launches phy_rx_data_N {launch:g} ps after each rising edge of rx_clk_N at its own pins.
 * Chip integration creates each receive clock on the rx_clk_N pin of this cell. The data arcs start
 * at that output pin, which OpenSTA reports as a timing group from an output port and times as written.
 *
 * The PHY samples phy_tx_data_N on its core_clk pin, which needs the data {setup:g} ps before the
 * edge and holds it {hold:g} ps after. Chip integration must balance the clock latency at this
 * core_clk pin with the mean arrival of the block's core_clk registers, which "Alvar-XDB chip
 * integration" gives for each corner under "Core clock", because the block meets its 350 ps
 * transmit budget from that arrival.
 *
 * The outputs switch as {driver} does in the kit's library
 * {kit}, and every input loads {load:g} fF.
 */
"""


def read_kit(corner):
    """Return the kit library's header facts and the driver's output transitions at one corner."""
    path = next((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    facts = {"file": path.name}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        facts[key] = re.search(rf"\b{key}\s*:\s*([-\d.]+)", text).group(1)
    facts["conditions"] = re.search(r"operating_conditions\s*\((\w+)\)", text).group(1)
    cell = text[text.index(f"cell ({DRIVER})"):]
    cell = cell[:cell.index("cell (", 10)]
    for edge in ("rise", "fall"):
        table = re.search(rf"{edge}_transition\s*\(\w+\)\s*\{{(.*?)\}}", cell, re.S).group(1)
        slews = [float(value) for value in re.search(r'index_1\s*\("([^"]+)"\)', table).group(1).split(",")]
        loads = [float(value) for value in re.search(r'index_2\s*\("([^"]+)"\)', table).group(1).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', table.split("values", 1)[1])]
        facts["loads"] = loads
        facts[edge] = rows[slews.index(DRIVER_SLEW)]
    return facts


def numbers(values):
    return ", ".join(f"{value:g}" for value in values)


def output_timing(related, facts, indent):
    pad = " " * indent
    loads = numbers(facts["loads"])
    launch = numbers([RX_LAUNCH] * len(facts["loads"]))
    lines = [f'{pad}timing () {{',
             f'{pad}  related_pin : "{related}";',
             f"{pad}  timing_type : rising_edge;",
             f"{pad}  timing_sense : non_unate;"]
    for edge in ("rise", "fall"):
        lines += [f"{pad}  cell_{edge} (load_template) {{",
                  f'{pad}    index_1 ("{loads}");',
                  f'{pad}    values ("{launch}");',
                  f"{pad}  }}",
                  f"{pad}  {edge}_transition (load_template) {{",
                  f'{pad}    index_1 ("{loads}");',
                  f'{pad}    values ("{numbers(facts[edge])}");',
                  f"{pad}  }}"]
    lines.append(f"{pad}}}")
    return lines


def check(kind, value, indent):
    pad = " " * indent
    lines = [f"{pad}timing () {{",
             f'{pad}  related_pin : "core_clk";',
             f"{pad}  timing_type : {kind};"]
    for edge in ("rise", "fall"):
        lines += [f"{pad}  {edge}_constraint (scalar) {{",
                  f'{pad}    values ("{value:g}");',
                  f"{pad}  }}"]
    lines.append(f"{pad}}}")
    return lines


def library(role, facts):
    corner = CORNERS[role]
    lines = HEADER.format(corner=role, launch=RX_LAUNCH, setup=TX_SETUP, hold=TX_HOLD, driver=DRIVER,
                          kit=facts["file"], load=PIN_LOAD).splitlines()
    lines += [f"library ({CELL}_{role}) {{",
              "  delay_model : table_lookup;",
              '  time_unit : "1ps";',
              "  capacitive_load_unit (1, ff);",
              '  voltage_unit : "1V";',
              '  current_unit : "1mA";',
              '  leakage_power_unit : "1pW";',
              '  pulling_resistance_unit : "1kohm";',
              f"  nom_process : {facts['nom_process']};",
              f"  nom_temperature : {facts['nom_temperature']};",
              f"  nom_voltage : {facts['nom_voltage']};",
              f"  operating_conditions ({facts['conditions']}) {{",
              f"    process : {facts['nom_process']};",
              f"    temperature : {facts['nom_temperature']};",
              f"    voltage : {facts['nom_voltage']};",
              "  }",
              f"  default_operating_conditions : {facts['conditions']};",
              "  input_threshold_pct_rise : 50;",
              "  input_threshold_pct_fall : 50;",
              "  output_threshold_pct_rise : 50;",
              "  output_threshold_pct_fall : 50;",
              "  slew_lower_threshold_pct_rise : 10;",
              "  slew_lower_threshold_pct_fall : 10;",
              "  slew_upper_threshold_pct_rise : 90;",
              "  slew_upper_threshold_pct_fall : 90;",
              "  slew_derate_from_library : 1;",
              "  lu_table_template (load_template) {",
              "    variable_1 : total_output_net_capacitance;",
              f'    index_1 ("{numbers(facts["loads"])}");',
              "  }",
              f"  type (phy_word) {{",
              "    base_type : array;",
              "    data_type : bit;",
              f"    bit_width : {PHY_BITS};",
              f"    bit_from : {PHY_BITS - 1};",
              "    bit_to : 0;",
              "    downto : true;",
              "  }",
              f"  cell ({CELL}) {{",
              "    area : 0;",
              "    dont_use : true;",
              "    dont_touch : true;",
              "    interface_timing : true;",
              "    pin (core_clk) {",
              "      direction : input;",
              "      clock : true;",
              f"      capacitance : {PIN_LOAD:g};",
              "    }"]
    for module in range(MODULES):
        lines += [f"    pin (rx_clk_{module}) {{",
                  "      direction : output;",
                  "    }",
                  f"    bus (phy_rx_data_{module}) {{",
                  "      bus_type : phy_word;",
                  "      direction : output;",
                  *output_timing(f"rx_clk_{module}", facts, 6),
                  "    }",
                  f"    bus (phy_tx_data_{module}) {{",
                  "      bus_type : phy_word;",
                  "      direction : input;",
                  f"      capacitance : {PIN_LOAD:g};",
                  *check("setup_rising", TX_SETUP, 6),
                  *check("hold_rising", TX_HOLD, 6),
                  "    }"]
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=HERE, help="folder for the Liberty files")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for role, corner in CORNERS.items():
        facts = read_kit(corner)
        path = args.out / f"{CELL}_{role}.lib"
        path.write_text(library(role, facts))
        print(f"phy_view: wrote {path.name} from {facts['file']} ({facts['conditions']})")


if __name__ == "__main__":
    main()
