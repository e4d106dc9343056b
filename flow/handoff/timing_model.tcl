# Top timing model of one corner

source [file join [file dirname [info script]] load.tcl]

# Read the constraints without driving cells
# A driving cell on a clock port would be counted into every arc of the model, so the constraints are
# read with TIMING_VIEW set. Only this corner's libraries are loaded, the partitions' view among them.
if {$::env(TIMING_VIEW) ne "1"} {
  error "the model must be written with TIMING_VIEW=1"
}
set ::clock_tree_built 1
read_sdc $::env(XDB_HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(XDB_HANDOFF_LIBRARY) $::env(XDB_HANDOFF_OUT)
puts "handoff: wrote $::env(XDB_HANDOFF_LIBRARY) to $::env(XDB_HANDOFF_OUT)"
puts "handoff: done"
