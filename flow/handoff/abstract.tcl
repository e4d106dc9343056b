# Abstract and pin order of a routed level

read_db $::env(XDB_HANDOFF_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "handoff: read [$block getName] from $::env(XDB_HANDOFF_ODB)"

# Write the abstract with pins, blockages and supply pins
if {$::env(XDB_HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(XDB_HANDOFF_LEF)
  puts "handoff: wrote $::env(XDB_HANDOFF_LEF)"
}

# List every signal port by side, layer, position and width
# Sides run south, east, north, west. The position is the pin centre along its edge, from the west end
# of the south and north edges and from the south end of the west and east edges.
set die [$block getDieArea]
set rows {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "port [$term getName] has other than one pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set xlo [expr {double([$box xMin]) / $micron}]
  set ylo [expr {double([$box yMin]) / $micron}]
  set xhi [expr {double([$box xMax]) / $micron}]
  set yhi [expr {double([$box yMax]) / $micron}]
  if {[$box yMin] == [$die yMin]} {
    set side 0
  } elseif {[$box xMax] == [$die xMax]} {
    set side 1
  } elseif {[$box yMax] == [$die yMax]} {
    set side 2
  } elseif {[$box xMin] == [$die xMin]} {
    set side 3
  } else {
    error "port [$term getName] is off the edge at ($xlo $ylo) ($xhi $yhi)"
  }
  if {$side % 2 == 0} {
    set position [expr {($xlo + $xhi) / 2}]
    set width [expr {$xhi - $xlo}]
  } else {
    set position [expr {($ylo + $yhi) / 2}]
    set width [expr {$yhi - $ylo}]
  }
  lappend rows [list $side $position [$term getName] [string tolower [$term getIoType]] \
    [[$box getTechLayer] getName] $width [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]
}

# Write the table in pin order
set channel [open $::env(XDB_HANDOFF_PINS) w]
puts $channel "port,direction,side,layer,position_um,width_um,x_um,y_um"
foreach row [lsort -real -index 1 [lsort -dictionary -index 2 $rows]] {
  lassign $row side position name direction layer width x y
  lappend sorted($side) [join [list $name $direction [lindex {south east north west} $side] $layer \
    [format %.3f $position] [format %.3f $width] [format %.3f $x] [format %.3f $y]] ,]
}
foreach side {0 1 2 3} {
  if {[info exists sorted($side)]} {
    puts $channel [join $sorted($side) \n]
  }
}
close $channel
puts "handoff: [llength $rows] signal pins of [$block getName] in $::env(XDB_HANDOFF_PINS)"
puts "handoff: done"
