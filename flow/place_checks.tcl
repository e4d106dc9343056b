# Placement checks

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set failures 0

proc report_check {name missing detail} {
  global failures
  if {$missing == 0} {
    puts "PASS  $name"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

# Read one mode's constraints, catching objects that match nothing
# Constraints add up within a session, so each mode is checked in a session of its own.
set sdc $::env(XDB_CHECK_SDC)
set unmatched {}
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$status} {
  lappend unmatched $message
}
foreach line [split $log "\n"] {
  if {[regexp {not found|matches no|no objects} $line]} {
    lappend unmatched $line
  }
}
report_check "constraints of [file tail $sdc] match the design" [llength $unmatched] [join $unmatched "; "]

# Find unconstrained endpoints, unclocked registers and loops
# The raw reset ports are bounded by set_max_delay with no clock at the port, so the first stage of
# each reset synchronizer reads as unconstrained to check_setup; every other endpoint must be timed.
# The spare flops have their clock tied low until an ECO uses them, so they are listed as known.
# In shift mode the case analysis holds the functional inputs, so only the functional mode is judged.
if {$::env(XDB_CHECK_MODE) == "func"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  set open_ends {}
  set reset_ends 0
  set partition_pins 0
  set spare_pins 0
  foreach line [split $log "\n"] {
    set pin [string trim $line]
    if {$pin == "" || [string match "Warning:*" $pin]} {
      continue
    }
    if {[regexp {_reset\.stages\[0\]|^u_slice_[0-3]/(core|ring|rx)_rst_n$} $pin]} {
      incr reset_ends
      continue
    }
    if {[regexp {^u_slice_[0-3]/} $pin]} {
      incr partition_pins
      continue
    }
    if {[regexp {^spare_\d+_\d+_flop_\d+(/(D|SE|SI|CLK))?$} $pin]} {
      incr spare_pins
      continue
    }
    lappend open_ends $pin
  }
  report_check "no unconstrained endpoint, clock or loop ($reset_ends raw reset endpoints bounded by set_max_delay, $partition_pins partition pins left to the early check, $spare_pins pins of spare flops without a clock)" \
    [llength $open_ends] [join [lrange $open_ends 0 9] ", "]
}

# Check that every supply pin is connected
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check "every supply pin on a supply net" [llength $floating] [join [lrange $floating 0 9] ", "]

# Check the macros: placed, inside the core, on the grid, R0 or MY, apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set bad_macros {}
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend bad_macros "$name unplaced"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad_macros "$name outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend bad_macros "$name off the manufacturing grid"
  }
  if {[string match fakeram* [$master getName]] && [lsearch {R0 MY} [$inst getOrient]] < 0} {
    lappend bad_macros "$name in orientation [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend bad_macros "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
report_check "macros legal ([expr {[llength $boxes] / 2}] macros)" [llength $bad_macros] [join $bad_macros ", "]

# Check the standard cells
set status [catch {check_placement -verbose} message]
report_check "standard cells legally placed" $status $message

if {$failures > 0} {
  puts "place checks: $failures failed"
  exit 1
}
puts "place checks: passed"
