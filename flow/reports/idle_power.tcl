# Standard-cell power from a simulated window

set out $::env(XDB_POWER_OUT)

# Read one corner
foreach lef $::env(XDB_POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(XDB_POWER_LIBS) {
  read_liberty $lib
}

# Link the netlists
foreach netlist $::env(XDB_POWER_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(XDB_POWER_TOP)
puts "power: linked at [clock format [clock seconds] -format %T]"
set leaves [get_cells -hierarchical *]
puts "power: [llength $leaves] cells linked"

# Annotate the wires of every level
foreach entry $::env(XDB_POWER_SPEF) {
  lassign [split $entry =] instance file
  if {$instance eq ""} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}
report_parasitic_annotation
report_parasitic_annotation -report_unannotated > $out/parasitics.txt

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(XDB_POWER_SDC)
set_propagated_clock [all_clocks]

# Annotate the activity of the window
# Count the drivers, cell outputs and input ports, that take no activity from the dump. A load takes
# its driver's activity, so the loads are left out of the count.
puts "power: reading the dump at [clock format [clock seconds] -format %T]"
read_vcd -scope $::env(XDB_POWER_SCOPE) $::env(XDB_POWER_VCD)
report_activity_annotation
report_activity_annotation -report_unannotated > $out/activity.txt
set outputs [get_pins -of_objects $leaves -filter "direction == output"]
set drivers [expr {[llength $outputs] + [llength [all_inputs]]}]
set missing 0
set channel [open $out/activity.txt]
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
  } elseif {[regexp {^(Sequential|Combinational|Clock|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
    puts "POWER group $group $internal $switching $leakage $sum"
  }
}

# Write the power of every cell
puts "power: writing the cell table at [clock format [clock seconds] -format %T]"
report_power -instances $leaves -format json -digits 6 > $out/instances.json
