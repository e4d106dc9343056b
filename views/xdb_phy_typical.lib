/*
 * Timing view of the die-to-die PHY as Alvar-XDB sees it, typical corner.
 * Written by views/phy_view.py, which is kept beside this file; change the script and run it again
 * rather than editing this file.
 *
 * The PHY launches phy_rx_data_N 350 ps after each rising edge of rx_clk_N at its own pins.
 * Chip integration creates each receive clock on the rx_clk_N pin of this cell. The data arcs start
 * at that output pin, which OpenSTA reports as a timing group from an output port and times as written.
 *
 * The PHY samples phy_tx_data_N on its core_clk pin, which needs the data 350 ps before the
 * edge and holds it 0 ps after. Chip integration must balance the clock latency at this
 * core_clk pin with the mean arrival of the block's core_clk registers, which "Alvar-XDB chip
 * integration" gives for each corner under "Core clock", because the block meets its 350 ps
 * transmit budget from that arrival.
 *
 * The outputs switch as BUFx4_ASAP7_75t_R does in the kit's library
 * asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz, and every input loads 5 fF.
 */
library (xdb_phy_typical) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  lu_table_template (load_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
  }
  type (phy_word) {
    base_type : array;
    data_type : bit;
    bit_width : 144;
    bit_from : 143;
    bit_to : 0;
    downto : true;
  }
  cell (xdb_phy) {
    area : 0;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 5;
    }
    pin (rx_clk_0) {
      direction : output;
    }
    bus (phy_rx_data_0) {
      bus_type : phy_word;
      direction : output;
      timing () {
        related_pin : "rx_clk_0";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("350, 350, 350, 350, 350, 350, 350");
        }
        rise_transition (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("13.7193, 19.804, 31.981, 56.8823, 107.635, 210.18, 416.109");
        }
        cell_fall (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("350, 350, 350, 350, 350, 350, 350");
        }
        fall_transition (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("13.1437, 17.9674, 27.324, 46.0645, 84.2817, 162.056, 318.919");
        }
      }
    }
    bus (phy_tx_data_0) {
      bus_type : phy_word;
      direction : input;
      capacitance : 5;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("350");
        }
        fall_constraint (scalar) {
          values ("350");
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0");
        }
        fall_constraint (scalar) {
          values ("0");
        }
      }
    }
    pin (rx_clk_1) {
      direction : output;
    }
    bus (phy_rx_data_1) {
      bus_type : phy_word;
      direction : output;
      timing () {
        related_pin : "rx_clk_1";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("350, 350, 350, 350, 350, 350, 350");
        }
        rise_transition (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("13.7193, 19.804, 31.981, 56.8823, 107.635, 210.18, 416.109");
        }
        cell_fall (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("350, 350, 350, 350, 350, 350, 350");
        }
        fall_transition (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("13.1437, 17.9674, 27.324, 46.0645, 84.2817, 162.056, 318.919");
        }
      }
    }
    bus (phy_tx_data_1) {
      bus_type : phy_word;
      direction : input;
      capacitance : 5;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("350");
        }
        fall_constraint (scalar) {
          values ("350");
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0");
        }
        fall_constraint (scalar) {
          values ("0");
        }
      }
    }
    pin (rx_clk_2) {
      direction : output;
    }
    bus (phy_rx_data_2) {
      bus_type : phy_word;
      direction : output;
      timing () {
        related_pin : "rx_clk_2";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("350, 350, 350, 350, 350, 350, 350");
        }
        rise_transition (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("13.7193, 19.804, 31.981, 56.8823, 107.635, 210.18, 416.109");
        }
        cell_fall (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("350, 350, 350, 350, 350, 350, 350");
        }
        fall_transition (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("13.1437, 17.9674, 27.324, 46.0645, 84.2817, 162.056, 318.919");
        }
      }
    }
    bus (phy_tx_data_2) {
      bus_type : phy_word;
      direction : input;
      capacitance : 5;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("350");
        }
        fall_constraint (scalar) {
          values ("350");
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0");
        }
        fall_constraint (scalar) {
          values ("0");
        }
      }
    }
    pin (rx_clk_3) {
      direction : output;
    }
    bus (phy_rx_data_3) {
      bus_type : phy_word;
      direction : output;
      timing () {
        related_pin : "rx_clk_3";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("350, 350, 350, 350, 350, 350, 350");
        }
        rise_transition (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("13.7193, 19.804, 31.981, 56.8823, 107.635, 210.18, 416.109");
        }
        cell_fall (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("350, 350, 350, 350, 350, 350, 350");
        }
        fall_transition (load_template) {
          index_1 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ("13.1437, 17.9674, 27.324, 46.0645, 84.2817, 162.056, 318.919");
        }
      }
    }
    bus (phy_tx_data_3) {
      bus_type : phy_word;
      direction : input;
      capacitance : 5;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("350");
        }
        fall_constraint (scalar) {
          values ("350");
        }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0");
        }
        fall_constraint (scalar) {
          values ("0");
        }
      }
    }
  }
}
