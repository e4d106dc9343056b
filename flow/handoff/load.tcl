# Load one corner of a level

foreach lef $::env(XDB_HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(XDB_HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(XDB_HANDOFF_NETLIST)
link_design $::env(XDB_HANDOFF_TOP)
read_spef $::env(XDB_HANDOFF_SPEF)
puts "handoff: $::env(XDB_HANDOFF_TOP) linked with [llength [get_cells *]] instances, wires from $::env(XDB_HANDOFF_SPEF)"

# Worst slack overall, from the inputs and to the outputs, in ps
proc write_slack {file} {
  set channel [open $file w]
  foreach {delay word} {max setup min hold} {
    puts $channel "$word\t[format %.2f [expr {[sta::worst_slack_cmd $delay] * 1e12}]]"
    foreach {side ports} [list input [all_inputs] output [all_outputs]] {
      set option [expr {$side eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        puts $channel "${side}_$word\t[format %.2f [get_property [lindex $paths 0] slack]]"
      }
    }
  }
  close $channel
}
