# Alvar-XDB top level, functional mode

# Times in ps, capacitances in fF
# Set TIMING_VIEW=1 in the environment to leave out the port drivers when the timing views are written.
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW) eq "1"}]
set modules {0 1 2 3}

# Clocks
set core_period 1000
set rx_period 999.7
set ring_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach k $modules {
  create_clock -name rx_clk_$k -period $rx_period [get_ports rx_clk_$k]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# Hold test_mode low so that the root muxes here and in the partitions pass the functional clocks, the
# clock gates follow their enables and the reset synchronizers act.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low because the chains only shift in the shift mode, which times them.
set_case_analysis 0 [get_ports scan_en]
# Hold the scan inputs low as well. The scan cells keep their checks at the scan input whatever scan_en
# holds, so a free scan input would start paths that no functional data takes.
set_case_analysis 0 [get_ports scan_in*]
# Hold scan_clk low as the tester does outside test. Synthesis may build a root mux from gates that
# keep an arc from the unselected clock, and the timer would trace scan_clk into the tree through it.
set_case_analysis 0 [get_ports scan_clk]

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
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# PHY receive
# The PHY launches each word 350 ps after rx_clk_N at the block pin, so this budget counts from the pin
# and not from the mean arrival. The partition's capture registers must see the clock before the data changes.
foreach k $modules {
  set_input_delay -clock rx_clk_$k -max 350 [get_ports phy_rx_data_$k*]
  set_input_delay -clock rx_clk_$k -min 350 [get_ports phy_rx_data_$k*]
}

# PHY transmit
# The PHY samples on its own core_clk pin, which chip integration balances with the block's registers,
# so the budget counts from the mean arrival.
set_output_delay {*}$core_outside -max 350 [get_ports phy_tx_data_*]
set_output_delay {*}$core_outside -min 0 [get_ports phy_tx_data_*]

# Egress and ingress
set_input_delay {*}$core_outside -max 500 [get_ports {egress_valid egress_data* ingress_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {egress_valid egress_data* ingress_ready}]
set_output_delay {*}$core_outside -max 500 [get_ports {egress_ready ingress_valid ingress_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {egress_ready ingress_valid ingress_data*}]

# Register ring
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan outputs
# Each chain stays in one clock tree and ends on its own port, which takes 60% of the period: 3k to 3k+2
# leave partition k from its rx_clk, core_clk and ring_clk trees, 12 to 14 the top's core_clk tree and
# 15 its ring_clk tree.
foreach k $modules {
  set chain [expr {3 * $k}]
  set rx_outside [at_mean_arrival rx_clk_$k]
  set_output_delay {*}$rx_outside -max [expr {0.6 * $rx_period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rx_outside -min 0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] [get_ports "scan_out\[[expr {$chain + 1}]\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[[expr {$chain + 1}]\]"]
  set_output_delay {*}$ring_outside -max [expr {0.6 * $ring_period}] [get_ports "scan_out\[[expr {$chain + 2}]\]"]
  set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[[expr {$chain + 2}]\]"]
}
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] [get_ports {scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$ring_outside -max [expr {0.6 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
# Nothing samples the chain ends outside the shift mode, which times them. Until the layout flow stitches
# the chains the ports are tied low and need no exception.
set chain_ends 0
foreach pin [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] {
  incr chain_ends [get_property $pin is_register_clock]
}
if {$chain_ends} {
  set_false_path -to [get_ports scan_out*]
}

# Gray write pointers, rx_clk_N to core_clk
# Each partition's pointer bus runs from its pin to the two-stage synchronizer just north of it. The
# bound covers each bit from its pointer register to its synchronizer: 120 ps inside the partition and
# 80 ps here, which gives the buffer's skew tolerance its 200 ps bus and keeps the specification's 800 ps
# delay and 150 ps bit-to-bit skew. Leaving out clock latency does not leave out the receive clock tree
# inside a partition's view, whose arcs start at its rx_clk pin, so the bound adds the tree's insertion
# at the pointer registers that the partition's view step publishes (none before the tree is built).
set slice_rx_latency 0
set latency_file [file join [file dirname [info script]] .. .. build xdb_slice views xdb_slice_latency.tcl]
if {[info exists ::env(XDB_SLICE_LATENCY)]} {
  set latency_file $::env(XDB_SLICE_LATENCY)
}
if {[file exists $latency_file]} {
  source $latency_file
}
set_max_delay -ignore_clock_latency [expr {200 + $slice_rx_latency}] -through [get_pins u_slice_*/eb_wr_ptr_gray*]
# The synchronizers take any value, so the pointers keep no hold check.
set_false_path -hold -through [get_pins u_slice_*/eb_wr_ptr_gray*]

# Ring registers, core_clk and ring_clk
# The ring registers reach the core domain by request and acknowledge with held data, and core status
# and counts come back as snapshots that stay still until the next request. One core period bounds both ways.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Held data and synchronized requests need no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Resets
# Each raw reset goes to two-stage synchronizers here and in the partitions, so it has no clocked budget.
# Half a period of its domain is the top's share, and each partition takes the other half.
set_max_delay -ignore_clock_latency [expr {0.5 * $rx_period}] -from [get_ports rx_rst_n_*]
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $ring_period}] -from [get_ports ring_rst_n]
# The synchronizers take either value, so the raw resets keep no hold check.
set_false_path -hold -from [get_ports {rx_rst_n_* core_rst_n ring_rst_n}]
