# Gray pointer bus timing

set level $::env(XDB_GRAY_LEVEL)
set out $::env(XDB_GRAY_OUT)
set spef $::env(XDB_GRAY_SPEF)

# Read one corner
foreach lef $::env(XDB_GRAY_LEFS) {
  read_lef $lef
}
foreach lib $::env(XDB_GRAY_LIBS) {
  read_liberty $lib
}

# Read the design, flat from both netlists or one placed level
if {$::env(XDB_GRAY_MODE) eq "flat"} {
  foreach netlist $::env(XDB_GRAY_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $level
} else {
  read_def $::env(XDB_GRAY_DEF)
}

# Annotate the wires
# Each partition's own file goes in under its instance, so the flat design is timed with the wires of
# both levels.
if {$::env(XDB_GRAY_MODE) eq "flat"} {
  foreach entry $spef {
    lassign [split $entry =] instance file
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
} elseif {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(XDB_GRAY_RC)
  if {$::env(XDB_GRAY_WRITE) eq "1"} {
    estimate_parasitics -placement -spef_file $out/$level.spef
  } else {
    estimate_parasitics -placement
  }
}

# Write the netlist that the flat run reads
if {$::env(XDB_GRAY_WRITE) eq "1"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$level.v
}

# Read the project's constraints, with the tree built on a routed layout
# The flow's own constraints name the slow library in each driving cell, so they cannot be read at the
# other corners. The project's name the cell alone.
set ::clock_tree_built $::env(XDB_GRAY_TREE)
read_sdc $::env(XDB_GRAY_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Take back the pointers' hold exception
# The synchronizers take any value, so the constraints keep no hold check on the pointers. Without it
# the timer finds no early path, which the skew needs.
if {$::env(XDB_GRAY_MODE) eq "level" && $level eq "xdb_slice"} {
  unset_path_exceptions -hold -to [get_ports eb_wr_ptr_gray*]
} else {
  unset_path_exceptions -hold -through [get_pins u_slice_*/eb_wr_ptr_gray*]
}

# Find the register inputs that a pin reaches through buffers and inverters
proc capture_pins {pin} {
  set found {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      lappend found {*}[capture_pins [get_pins -of_objects $cell -filter "direction==output"]]
    } else {
      lappend found $load
    }
  }
  return $found
}

# Report each pointer bit, late and early
# No check ends at the partition's pointer pins, so the paths are searched as unconstrained ones too. A
# partition's output pin cannot be named as a point of a path at the top, so its paths are found by their
# ends.
if {$::env(XDB_GRAY_MODE) eq "flat"} {
  set bits [get_pins u_slice_*/eb_wr_ptr_gray*]
} elseif {$level eq "xdb_slice"} {
  set bits [get_ports eb_wr_ptr_gray*]
} else {
  set bits [get_pins u_slice_*/eb_wr_ptr_gray*]
}
puts "gray buses: $level, [llength $bits] pointer bits"
foreach bit $bits {
  set name [string map {/ . [ _ ] {}} [get_full_name $bit]]
  if {$::env(XDB_GRAY_MODE) eq "flat"} {
    set search [list -through $bit]
  } elseif {$level eq "xdb_slice"} {
    set search [list -to $bit]
  } else {
    set search [list -to [capture_pins $bit]]
  }
  foreach delay {max min} {
    report_checks {*}$search -path_delay $delay -unconstrained -group_path_count 4 \
      -endpoint_path_count 1 -format json > $out/$name.$delay.json
  }
}
