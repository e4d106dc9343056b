# Partition views

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views $::env(XDB_BUILD)/xdb_slice/views
if {[info exists ::env(XDB_VIEWS_DIR)]} {
  set views $::env(XDB_VIEWS_DIR)
}
set corner $::env(XDB_VIEW_CORNER)
set stage $::env(XDB_VIEW_STAGE)

# Publish the scan_clk insertion over every register from a shift-mode session of its own
# In flat timing the top's shift budgets count from the mean scan_clk arrival over both levels, so the
# top delays its own registers' scan_clk to this mean. The functional session cannot give it, because it
# holds scan_clk still. The slow corner's figure aims the top's tree, and the fast corner's aligns the
# top's registers to the partitions' in the timing ECO, where shift-mode hold binds.
# A placed partition has no tree and publishes zero.
if {[info exists ::env(XDB_VIEW_SCAN_SDC)]} {
  set times {}
  set mean 0.0
  if {$stage == "6_final"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set ::clock_tree_built 1
    read_sdc $::env(XDB_VIEW_SCAN_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set times [dict values [lindex [::clock_arrival::sinks scan_clk] 1]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set suffix [expr {$corner == "slow" ? "" : "_$corner"}]
  set channel [open $views/xdb_slice_latency.tcl a]
  puts $channel "# scan_clk insertion in the shift mode, mean over every register, ps, $corner corner"
  puts $channel [format "set slice_scan_latency%s %.1f" $suffix $mean]
  close $channel
  puts [format "views: scan_clk reaches %d registers at a mean of %.1f ps at the %s corner" [llength $times] $mean $corner]
  exit
}

# Load the partition with constraints that name no driving cell
# A driving cell on the clock port would be counted into every arc of the model, so the constraints
# are read with TIMING_VIEW set, which leaves the drivers out. A routed partition is read with its
# built tree and extracted wires, so the arcs carry the tree's own insertion.
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage == "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(XDB_VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_sdc $::env(XDB_VIEW_SDC)
  estimate_parasitics -placement
}

# Write one corner's timing model, and the abstract once
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xdb_slice_$corner $views/xdb_slice_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/xdb_slice.lef
}

# Publish the rx_clk insertion at the pointer registers
# The top's bound on each Gray pointer bit starts at the partition's rx_clk pin, since the view's arcs
# carry the tree, so it adds this latest arrival at the slow corner. A placed partition has no tree.
if {$corner == "slow"} {
  set latency 0.0
  if {$stage == "6_final"} {
    foreach pin [get_fanin -to [get_ports eb_wr_ptr_gray*] -startpoints_only -flat] {
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      set head "(rx_clk ^) r "
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        set latency [expr {max($latency, $late)}]
      }
    }
  }
  # Publish the core_clk insertion at the partition's registers, which the top subtracts when it
  # drives each partition's core_clk pin
  set core {0.0 0.0 0.0}
  if {$stage == "6_final"} {
    set times [dict values [lindex [::clock_arrival::sinks core_clk] 1]]
    set core [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }

  set channel [open $views/xdb_slice_latency.tcl w]
  puts $channel "# rx_clk insertion at the Gray pointer registers, ps, slow corner"
  puts $channel [format "set slice_rx_latency %.1f" $latency]
  puts $channel "# core_clk insertion at the core registers, ps, slow corner: mean, then least and most"
  puts $channel [format "set slice_core_latency %.1f" [lindex $core 1]]
  puts $channel [format "set slice_core_range {%.1f %.1f}" [lindex $core 0] [lindex $core 2]]
  close $channel
  puts [format "views: rx_clk reaches the pointer registers at %.1f ps" $latency]
  puts [format "views: core_clk reaches the core registers at %.1f to %.1f ps, mean %.1f ps" \
    [lindex $core 0] [lindex $core 2] [lindex $core 1]]
}
puts "views: wrote the $corner view of xdb_slice from $stage"
