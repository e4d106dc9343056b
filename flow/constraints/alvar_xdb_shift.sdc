# Alvar-XDB top level, scan shift

# Times in ps, capacitances in fF
# Set TIMING_VIEW=1 in the environment to leave out the port drivers when the timing views are written.
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW) eq "1"}]

# Clock
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode
# Hold test_mode high so that scan_clk drives every register through the root muxes here and in the
# partitions, the clock gates stay open and the synchronized resets stay released.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every scan cell takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold the raw resets released while the chains shift. test_mode overrides the synchronized resets anyway.
set_case_analysis 1 [get_ports {rx_rst_n_* core_rst_n ring_rst_n}]
# Hold the functional clocks low while scan_clk shifts. Synthesis may build a root mux from gates that
# keep an arc from the unselected clock, and the partitions' timing views cannot show their own muxes,
# so the timer would trace these clocks into the trees.
set_case_analysis 0 [get_ports {core_clk ring_clk rx_clk_*}]
# Hold the partitions' functional clock pins still. In test mode each partition's root muxes select its
# scan_clk pin, so these pins clock nothing while the chains shift, and their views' arcs would otherwise
# time every boundary pin against the top's trees as well.
set_case_analysis 0 [get_pins {u_slice_*/core_clk u_slice_*/ring_clk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so at every corner its delays take 10% each way and its setup and
# hold times 10% more. On a timing check the early factor scales the hold time, so it is 1.10 there.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Drivers and loads
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Other ports
# The tester holds or drives the functional ports against scan_clk while it shifts, and gives them the
# same 3 ns as the scan ports.
set other_inputs [get_ports {phy_rx_data_* egress_valid egress_data* ingress_ready ring_in_*}]
set other_outputs [get_ports {phy_tx_data_* egress_ready ingress_valid ingress_data* ring_out_*}]
set_input_delay {*}$scan_outside -max 3000 $other_inputs
set_input_delay {*}$scan_outside -min 0 $other_inputs
set_output_delay {*}$scan_outside -max 3000 $other_outputs
set_output_delay {*}$scan_outside -min 0 $other_outputs

# PHY receive data
# Each bit reaches only a capture scan cell's data input and the compare behind its bank's clock gate
# enable. Shifting holds scan_en and test_mode high, so the cells take their scan inputs and every gate
# is open, and these inputs carry nothing (tests/exceptions/shift_inputs.py proves it on the
# partition's layout). The partitions' views cannot show it, so the paths are cut here.
set_false_path -from [get_ports phy_rx_data_*]

# Scan cell data inputs
# scan_en selects every scan cell's scan input, but the cells keep their checks at the data input
# whatever it holds. Those paths carry nothing while the chains shift (tests/exceptions/scan_data_pins.py
# proves it from every scan cell's next-state function), so they are cut, and the trees of
# different clocks need not meet hold across them. Until the flow swaps in scan cells there are none.
set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_cells]} {
  set_false_path -to [get_pins -of_objects $scan_cells -filter "direction == input && lib_pin_name == D"]
}
