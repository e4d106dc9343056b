# Partition power from a simulated window

set out $::env(XDB_POWER_OUT)

# Read the routed partition at one corner
foreach lef $::env(XDB_POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(XDB_POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(XDB_POWER_NETLIST)
link_design xdb_slice
read_spef $::env(XDB_POWER_SPEF)

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(XDB_POWER_SDC)
set_propagated_clock [all_clocks]

# Annotate the activity of the window
# Count the drivers, cell outputs and input ports, that take no activity from the dump. A load takes
# its driver's activity, so the loads are left out of the count.
read_vcd -scope $::env(XDB_POWER_SCOPE) $::env(XDB_POWER_VCD)
report_activity_annotation
report_activity_annotation -report_unannotated > $out/unannotated.txt
set drivers [expr {[llength [get_pins -hierarchical * -filter "direction == output"]] + [llength [all_inputs]]}]
set missing 0
set channel [open $out/unannotated.txt]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {[string first / $name] >= 0} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "output"} {
      incr missing
    }
  } elseif {$name ne "" && [get_ports -quiet $name] ne "" && [get_property [get_ports $name] direction] eq "input"} {
    incr missing
  }
}
close $channel
puts "POWER annotated [expr {$drivers - $missing}] $drivers"

# Report the standard-cell power
report_power > $out/power.rpt
with_output_to_variable text {report_power -digits 5}
puts $text
foreach line [split $text "\n"] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
    puts "POWER total $internal $switching $leakage $sum"
  }
}
