# Partition views

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views $::env(XDB_BUILD)/xdb_slice/views
set corner $::env(XDB_VIEW_CORNER)

# Load the placed partition with constraints that name no driving cell
# A driving cell on the clock port would be counted into every arc of the model, so the constraints
# are read with TIMING_VIEW set, which leaves the drivers out.
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(XDB_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write one corner's timing model, and the abstract once
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xdb_slice_$corner $views/xdb_slice_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/xdb_slice.lef
}
puts "views: wrote the $corner view of xdb_slice"
