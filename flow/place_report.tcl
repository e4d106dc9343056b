# Placement report

# Write the placed layout as DEF for the open tools
write_def $::env(RESULTS_DIR)/3_place.def

# Count cells, flops and clock gates, and the spares apart
set block [ord::get_db_block]
set dbu [expr {[$block getDbUnitsPerMicron] * 1.0}]
set cells 0
set flops 0
set plain 0
set gates 0
set area 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK"} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDF* $name]} {
    incr flops
  } elseif {[string match DFF* $name]} {
    incr plain
  } elseif {[string match ICG* $name]} {
    incr gates
  }
}

# Time the placement at the slow corner
set setup [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set summary [format "place: %s cells, %d scan flops, %d plain flops, %d clock gates, %.1f um2, %d spare cells of %.1f um2, worst setup slack %.1f ps, total %.1f ps" \
  $cells $flops $plain $gates $area $spares $spare_area $setup $total]
puts $summary
set channel [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $::env(REPORTS_DIR)/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $::env(REPORTS_DIR)/place_setup_ends.rpt
