# Link partition, functional mode

# Times in ps, capacitances in fF
# Set TIMING_VIEW=1 in the environment to leave out the port drivers when the timing views are written.
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW) eq "1"}]

# Clocks
set core_period 1000
set rx_period 999.7
set ring_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# The timing views serve the top in both modes, so they are written with the test inputs free and
# scan_clk running: each root mux then passes both clocks, and the view keeps the arcs from scan_clk
# that the top's shift mode times, the rx chain's end among them.
if {$timing_view} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
} else {
  # Hold test_mode low so that each root mux passes its functional clock, the clock gates follow their
  # enables and the reset synchronizers act.
  set_case_analysis 0 [get_ports test_mode]
  # Hold scan_en low because the chains only shift in the shift mode, which times them.
  set_case_analysis 0 [get_ports scan_en]
  # Hold the scan inputs low as well. The scan cells keep their checks at the scan input whatever scan_en
  # holds, so a free scan input would start paths that no functional data takes.
  set_case_analysis 0 [get_ports scan_in*]
  # Hold scan_clk low as the tester does outside test. Synthesis may build a root mux from gates that
  # keep an arc from the unselected clock, and the timer would trace scan_clk into the tree through it.
  set_case_analysis 0 [get_ports scan_clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
# The PHY launches each word 350 ps after rx_clk at the partition pin, so this budget counts from the
# pin and not from the mean arrival. The capture registers must see the clock before the data changes.
set_input_delay -clock rx_clk -max 350 [get_ports phy_rx_data*]
set_input_delay -clock rx_clk -min 350 [get_ports phy_rx_data*]

# PHY transmit
set_output_delay {*}$core_outside -max 350 [get_ports phy_tx_data*]
set_output_delay {*}$core_outside -min 0 [get_ports phy_tx_data*]

# Top interface, core_clk
# Inputs come from top registers across up to 400 um of buffered wire, which takes 40% of the period and
# leaves 600 ps to the partition for the buffer read mux and CRC check behind eb_rd_addr. Outputs leave
# partition registers, which need 400 ps with the wire to the north pins, and leave 600 ps to the top for
# its one-cycle CRC merge and sequence check.
set top_inputs [get_ports {eb_rd_* eb_train_req tx_slice_*}]
set top_outputs [get_ports {rx_slice_* eb_aligned eb_rx_in_reset}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $top_inputs
set_input_delay {*}$core_outside -min 0 $top_inputs
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] $top_outputs
set_output_delay {*}$core_outside -min 0 $top_outputs

# Register ring
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan outputs
# Each chain stays in one clock tree and ends on its own port, which takes the same 60% share of the
# period as the outputs to the top.
set rx_outside [at_mean_arrival rx_clk]
set_output_delay {*}$rx_outside -max [expr {0.6 * $rx_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -max [expr {0.6 * $ring_period}] [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[2]}]
# Nothing samples the chain ends outside the shift mode, which times them. Until the layout flow stitches
# the chains the ports are tied low and need no exception.
set chain_ends 0
foreach pin [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] {
  incr chain_ends [get_property $pin is_register_clock]
}
if {$chain_ends && !$timing_view} {
  set_false_path -to [get_ports scan_out*]
}

# Gray write pointer
# The pointer crosses to the top's core_clk synchronizers, so it has no clocked budget. Each bit goes from
# its rx_clk register straight to the pin within 120 ps (the scan twin's inverted output, an inverter
# and the port buffer), and the top keeps its own part within 80 ps, so that a path of at most 200 ps
# holds bit-to-bit skew within 150 ps.
set_max_delay -ignore_clock_latency 120 -to [get_ports eb_wr_ptr_gray*]
# The synchronizers in the top take any value, so the pointer keeps no hold check.
set_false_path -hold -to [get_ports eb_wr_ptr_gray*]

# Buffer words and status, rx_clk to core_clk
# Buffer words are read only at entries that the synchronized pointer shows written, at least two core
# cycles after their write, and the rx_in_reset and aligned levels pass u_rx_status.u_sync. One core
# period bounds both.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The synchronizer takes any value and a buffer word stays still around its read, so hold is not checked.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Training request and first-read flag, core_clk to rx_clk
# u_rx_status holds each level in a core register until the receive domain answers through its own
# synchronizer, so one period bounds the crossing into u_train_sync and u_read_sync.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks rx_clk]
# A held level needs no hold check at the synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Register handshakes, ring_clk to rx_clk and core_clk
# Maps, offsets and snapshot requests go by request and acknowledge, with the data held from the request
# until the acknowledge returns. One period of the faster clock keeps the data settled well before the
# request leaves its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks {rx_clk core_clk}]
# Held data and synchronized requests need no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {rx_clk core_clk}]

# Snapshots, rx_clk and core_clk to ring_clk
# Found offsets, status and error counts are copied into the ring domain only after the snapshot
# acknowledge, and stay still until the next request. One period of the faster clock bounds them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {rx_clk core_clk}] -to [get_clocks ring_clk]
# Held snapshots and synchronized acknowledges need no hold check.
set_false_path -hold -from [get_clocks {rx_clk core_clk}] -to [get_clocks ring_clk]

# Resets
# Each raw reset enters its own two-stage synchronizer, so it has no clocked budget. Half a period of its
# domain is the partition's share, and the top takes the rest up to the pin.
set_max_delay -ignore_clock_latency [expr {0.5 * $rx_period}] -from [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $ring_period}] -from [get_ports ring_rst_n]
# The synchronizers take either value, so the raw resets keep no hold check.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n ring_rst_n}]
