# Global route check

# Count the tracks over capacity after the last incremental route
# The router writes a congestion report only where some gcell edge is over its capacity.
set overflow 0
foreach name {congestion_post_recover_power.rpt congestion.rpt} {
  set report $::env(REPORTS_DIR)/$name
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp {usage:(\d+)} $line -> usage] && [regexp {capacity:(\d+)} $line -> capacity]} {
        incr overflow [expr {$usage - $capacity}]
      }
    }
    close $channel
    break
  }
}

# Time the global routes at both corners
estimate_parasitics -global_routing
set setup [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set summary [format "global route: overflow %d tracks, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
  $overflow $setup $total $hold]
puts $summary
set channel [open $::env(REPORTS_DIR)/route_summary.txt w]
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $::env(REPORTS_DIR)/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/route_hold.rpt

# Stop a run that does not converge before detailed routing
# A few edges one track over the adjusted capacity still have free tracks, which the detailed router
# takes, so the run stops only above the level's limit.
if {$overflow > $::env(XDB_OVERFLOW_LIMIT) || $setup < -$::env(XDB_SETUP_LIMIT)} {
  error "global route: over the limits of $::env(XDB_OVERFLOW_LIMIT) tracks of overflow and -$::env(XDB_SETUP_LIMIT) ps of setup slack"
}
