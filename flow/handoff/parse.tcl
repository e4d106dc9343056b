# Read back the top abstract and one timing model

read_lef $::env(XDB_HANDOFF_TECH_LEF)
read_lef $::env(XDB_HANDOFF_LEF)
set master [[ord::get_db] findMaster alvar_xdb]
if {$master eq "NULL"} {
  error "$::env(XDB_HANDOFF_LEF) holds no macro alvar_xdb"
}

# Collect the signal pins of the abstract and the supply pins
set abstract {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    lappend abstract [$term getName]
  }
}
set abstract [lsort $abstract]
puts "handoff: abstract alvar_xdb [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
  [llength $abstract] signal pins, supplies [lsort $supplies]"
if {[lsort $supplies] ne {VDD VSS}} {
  error "the abstract has supply pins [lsort $supplies], not VDD and VSS"
}

# Compare with the pin table of the routed top
set channel [open $::env(XDB_HANDOFF_PINS)]
gets $channel
set table {}
while {[gets $channel line] >= 0} {
  lappend table [lindex [split $line ,] 0]
}
close $channel
if {[lsort $table] ne $abstract} {
  error "the abstract's signal pins differ from the [llength $table] ports of the pin table"
}

# Read the timing model and compare its pins
set lib $::env(XDB_HANDOFF_MODEL)
read_liberty $lib
set name [file rootname [file tail $lib]]
if {[llength [get_lib_cells $name/alvar_xdb]] != 1} {
  error "$lib holds no cell alvar_xdb"
}
set pins {}
foreach pin [get_lib_pins $name/alvar_xdb/*] {
  lappend pins [get_property $pin name]
}
set pins [lsort $pins]
if {$pins ne $abstract} {
  set extra [llength [lmap pin $pins {if {$pin in $abstract} continue; set pin}]]
  set absent [llength [lmap pin $abstract {if {$pin in $pins} continue; set pin}]]
  error "$lib: [llength $pins] pins, $extra not in the abstract and $absent of the abstract missing"
}
puts "handoff: $name reads back with the abstract's [llength $pins] pins"
puts "handoff: done"
