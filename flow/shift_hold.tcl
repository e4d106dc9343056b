# Shift mode hold repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Load the tree with the shift constraints alone
# Functional constraints hold the scan inputs still, so the paths from scan_in to the first cell of
# each chain are timed only here. A session of its own keeps the two modes apart.
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(XDB_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Leave the functional inputs to the functional repair
# In shift the tester drives every input against the mean arrival of scan_clk over all trees. Padding
# the inputs whose registers lie on later trees took about 3,000 buffers at the top, all of them on
# functional input paths, so only scan_in and the chains themselves are repaired here.
set functional_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {![string match scan_in* $name] && ![string match *clk* $name]} {
    lappend functional_inputs $port
  }
}
set_false_path -hold -from $functional_inputs

# Repair hold with the kit's delay cells freed
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set hold_cells [get_lib_cells [lmap name $::env(XDB_HOLD_CELLS) {string cat */ $name}]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# Save the tree stage again with the shift buffers in it
set added [expr {[llength [$block getInsts]] - $before}]
set summary [format "shift: %d hold buffers, worst hold slack %.1f ps" $added [sta::worst_slack -min]]
puts $summary
set channel [open $::env(REPORTS_DIR)/clock_summary.txt a]
puts $channel $summary
close $channel
write_db $::env(RESULTS_DIR)/4_cts.odb
