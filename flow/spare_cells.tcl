# Spare cell islands

set spare_block [ord::get_db_block]
set ::spare_dbu [$spare_block getDbUnitsPerMicron]

# Read the island's content
set spare_content {}
set ::spare_width 0
foreach entry $::env(XDB_SPARE_CELLS) {
  lassign [split $entry :] type cell count
  set master [[ord::get_db] findMaster $cell]
  if {$master == "NULL"} {
    error "spare cells: no cell $cell"
  }
  lappend spare_content $type $master $count
  incr ::spare_width [expr {$count * [$master getWidth]}]
}

# Collect what no island may overlap: cells already placed, macros with their row halo, blockages
set obstructions {}
set halo_x 0
set halo_y 0
if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $::spare_dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $::spare_dbu)}]
}
foreach inst [$spare_block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstructions [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } else {
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cut each row into free stretches, in sites
# Each entry of ::free_rows is {row y height x_origin site_width orient stretches}, a stretch being
# {first_site end_site}.
set ::free_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set stretches [list [list 0 [$row getSiteCount]]]
  foreach obstruction $obstructions {
    lassign $obstruction x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    set first [expr {int(floor(double($x0 - $origin_x) / $site_width))}]
    set end [expr {int(ceil(double($x1 - $origin_x) / $site_width))}]
    set kept {}
    foreach stretch $stretches {
      lassign $stretch low high
      if {$end <= $low || $first >= $high} {
        lappend kept $stretch
        continue
      }
      if {$first > $low} {
        lappend kept [list $low $first]
      }
      if {$end < $high} {
        lappend kept [list $end $high]
      }
    }
    set stretches $kept
  }
  lappend ::free_rows [list $row $origin_y [$box dy] $origin_x $site_width [$row getOrient] $stretches]
}

# Find the free slot for an island nearest to a point, within a box
# Returns {distance row_index site} or {} where no stretch in the box can hold the island.
proc spare_slot {x y box} {
  lassign $box bx0 by0 bx1 by1
  set best {}
  set index 0
  foreach entry $::free_rows {
    lassign $entry row row_y height origin site_width orient stretches
    set middle_y [expr {$row_y + $height / 2}]
    if {$middle_y < $by0 || $middle_y > $by1} {
      incr index
      continue
    }
    set sites [expr {int(ceil(double($::spare_width) / $site_width))}]
    foreach stretch $stretches {
      lassign $stretch low high
      set low [expr {max($low, int(ceil(double($bx0 - $origin) / $site_width)))}]
      set high [expr {min($high, int(floor(double($bx1 - $origin) / $site_width)))}]
      if {$high - $low < $sites} {
        continue
      }
      set site [expr {round(double($x - $origin - $::spare_width / 2) / $site_width)}]
      set site [expr {min(max($site, $low), $high - $sites)}]
      set centre_x [expr {$origin + $site * $site_width + $::spare_width / 2}]
      set distance [expr {hypot($centre_x - $x, $middle_y - $y)}]
      if {$best == {} || $distance < [lindex $best 0]} {
        set best [list $distance $index $site]
      }
    }
    incr index
  }
  return $best
}

# Tell whether a point lies on a free stretch of some row
proc spare_free_at {x y} {
  foreach entry $::free_rows {
    lassign $entry row row_y height origin site_width orient stretches
    if {$y < $row_y || $y >= $row_y + $height} {
      continue
    }
    set site [expr {($x - $origin) / $site_width}]
    foreach stretch $stretches {
      if {$site >= [lindex $stretch 0] && $site < [lindex $stretch 1]} {
        return 1
      }
    }
  }
  return 0
}

# Lay the grid over the core
# Each axis is cut into equal steps no longer than the pitch, with a node in the middle of each step.
set core [$spare_block getCoreArea]
set grid_x0 [$core xMin]
set grid_y0 [$core yMin]
set grid_x1 [$core xMax]
set grid_y1 [$core yMax]

# Leave out the bands along the edges that XDB_SPARE_KEEPOUT names, as edge and width in um
if {[info exists ::env(XDB_SPARE_KEEPOUT)]} {
  foreach {edge width} $::env(XDB_SPARE_KEEPOUT) {
    set band [expr {round($width * $::spare_dbu)}]
    switch $edge {
      north {set grid_y1 [expr {$grid_y1 - $band}]}
      south {set grid_y0 [expr {$grid_y0 + $band}]}
      east {set grid_x1 [expr {$grid_x1 - $band}]}
      west {set grid_x0 [expr {$grid_x0 + $band}]}
      default {error "spare cells: XDB_SPARE_KEEPOUT names no edge $edge"}
    }
  }
}
set pitch [expr {double($::env(XDB_SPARE_PITCH)) * $::spare_dbu}]
set columns [expr {int(ceil(($grid_x1 - $grid_x0) / $pitch))}]
set rows [expr {int(ceil(($grid_y1 - $grid_y0) / $pitch))}]
set step_x [expr {($grid_x1 - $grid_x0) / double($columns)}]
set step_y [expr {($grid_y1 - $grid_y0) / double($rows)}]

# Take a slot out of its row's free stretches
# Returns the island as {column row row_index site x y}, x and y at its middle.
proc spare_take {column row slot} {
  lassign $slot distance index site
  set entry [lindex $::free_rows $index]
  lassign $entry row_object row_y height origin site_width
  set sites [expr {int(ceil(double($::spare_width) / $site_width))}]
  set stretches {}
  foreach stretch [lindex $entry 6] {
    lassign $stretch low high
    if {$site >= $low && $site + $sites <= $high} {
      if {$site > $low} {
        lappend stretches [list $low $site]
      }
      if {$site + $sites < $high} {
        lappend stretches [list [expr {$site + $sites}] $high]
      }
    } else {
      lappend stretches $stretch
    }
  }
  lset ::free_rows $index 6 $stretches
  list $column $row $index $site [expr {$origin + $site * $site_width + $::spare_width / 2.0}] \
    [expr {$row_y + $height / 2.0}]
}

# Sample the free rows every micron, by row, before any island takes its slot
set ::spare_cover [expr {($::env(XDB_SPARE_REACH) - 0.5) * $::spare_dbu - $::spare_width / 2.0}]
set row_samples {}
set sample_count 0
foreach entry $::free_rows {
  lassign $entry row_object row_y height origin site_width orient stretches
  set xs {}
  foreach stretch $stretches {
    set x1 [expr {$origin + [lindex $stretch 1] * $site_width}]
    for {set x [expr {$origin + [lindex $stretch 0] * $site_width}]} {$x < $x1} {incr x $::spare_dbu} {
      lappend xs $x
    }
  }
  lappend row_samples [list [expr {$row_y + $height / 2.0}] $sample_count $xs]
  incr sample_count [llength $xs]
}

# List the samples within reach of a point, by their index
proc spare_reached {x y samples} {
  set found {}
  foreach entry $samples {
    lassign $entry row_y first xs
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $::spare_cover} {
      continue
    }
    set dx [expr {sqrt($::spare_cover * $::spare_cover - $dy * $dy)}]
    set index $first
    foreach sample $xs {
      if {abs($sample - $x) <= $dx} {
        lappend found $index
      }
      incr index
    }
  }
  return $found
}

# Place the islands of the free nodes
# A node on free rows takes the nearest slot in its step.
set islands {}
set kinds [dict create]
set dropped {}
set waiting {}
set covered [lrepeat $sample_count 0]
set reached [dict create]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$grid_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$grid_y0 + ($row + 0.5) * $step_y}]
    set box [list [expr {$grid_x0 + $column * $step_x}] [expr {$grid_y0 + $row * $step_y}] \
      [expr {$grid_x0 + ($column + 1) * $step_x}] [expr {$grid_y0 + ($row + 1) * $step_y}]]
    set slot [expr {[spare_free_at $x $y] ? [spare_slot $x $y $box] : {}}]
    if {$slot == {}} {
      lappend waiting [list $column $row $box]
      continue
    }
    set island [spare_take $column $row $slot]
    lappend islands $island
    dict set kinds ${column}_$row free
    dict set reached ${column}_$row [spare_reached [lindex $island 4] [lindex $island 5] $row_samples]
    foreach index [dict get $reached ${column}_$row] {
      lset covered $index 1
    }
  }
}

# Move or drop the nodes over macros, halos and blockages
# The node whose step holds the most free row microns out of reach of every island goes first. It moves
# to the free slot nearest the middle of those microns, within half a step of its own step. A node is
# dropped once the islands reach every free row of its step.
set open_nodes {}
foreach node $waiting {
  lassign $node column row box
  lassign $box x0 y0 x1 y1
  set inside {}
  foreach entry $row_samples {
    lassign $entry row_y first xs
    if {$row_y < $y0 || $row_y > $y1} {
      continue
    }
    set index $first
    foreach sample $xs {
      if {$sample >= $x0 && $sample <= $x1} {
        lappend inside [list $index $sample $row_y]
      }
      incr index
    }
  }
  lappend open_nodes [list $column $row $box $inside]
}
while {[llength $open_nodes]} {
  set best -1
  set best_open {}
  set position 0
  foreach node $open_nodes {
    set open [lmap sample [lindex $node 3] {
      if {[lindex $covered [lindex $sample 0]]} continue
      set sample
    }]
    if {[llength $open] > [llength $best_open]} {
      set best $position
      set best_open $open
    }
    incr position
  }
  if {$best < 0} {
    foreach node $open_nodes {
      lappend dropped [join [lrange $node 0 1] _]
    }
    break
  }
  lassign [lindex $open_nodes $best] column row box
  set open_nodes [lreplace $open_nodes $best $best]
  set sum_x 0.0
  set sum_y 0.0
  foreach sample $best_open {
    set sum_x [expr {$sum_x + [lindex $sample 1]}]
    set sum_y [expr {$sum_y + [lindex $sample 2]}]
  }
  lassign $box x0 y0 x1 y1
  set wider [list [expr {1.5 * $x0 - 0.5 * $x1}] [expr {1.5 * $y0 - 0.5 * $y1}] [expr {1.5 * $x1 - 0.5 * $x0}] \
    [expr {1.5 * $y1 - 0.5 * $y0}]]
  set slot [spare_slot [expr {$sum_x / [llength $best_open]}] [expr {$sum_y / [llength $best_open]}] $wider]
  if {$slot == {}} {
    puts "spare cells: node ${column}_$row leaves [llength $best_open] free row microns out of reach and has no room"
    lappend dropped ${column}_$row
    continue
  }
  set island [spare_take $column $row $slot]
  lappend islands $island
  dict set kinds ${column}_$row moved
  dict set reached ${column}_$row [spare_reached [lindex $island 4] [lindex $island 5] $row_samples]
  foreach index [dict get $reached ${column}_$row] {
    lset covered $index 1
  }
}

# Drop the moved islands that their neighbours make redundant
# Each free row micron counts the islands that reach it. A moved island is dropped when every micron
# that it reaches is reached by another one as well.
set counts [lrepeat $sample_count 0]
foreach island $islands {
  foreach index [dict get $reached [join [lrange $island 0 1] _]] {
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
}
foreach island $islands {
  if {[dict get $kinds [join [lrange $island 0 1] _]] ne "moved"} {
    continue
  }
  set name [join [lrange $island 0 1] _]
  set needed 0
  foreach index [dict get $reached $name] {
    if {[lindex $counts $index] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    continue
  }
  foreach index [dict get $reached $name] {
    lset counts $index [expr {[lindex $counts $index] - 1}]
  }
  lappend dropped $name
  dict set kinds $name dropped
}
set islands [lmap island $islands {
  if {[dict get $kinds [join [lrange $island 0 1] _]] eq "dropped"} continue
  set island
}]
set islands [lsort -integer -index 1 [lsort -integer -index 0 $islands]]
set moved [lmap island $islands {
  set name [join [lrange $island 0 1] _]
  if {[dict get $kinds $name] ne "moved"} continue
  set name
}]
set uncovered 0
foreach count $counts {
  incr uncovered [expr {$count == 0}]
}
if {$uncovered} {
  puts "spare cells: $uncovered free row microns beyond every island's reach"
}

# Build each island in one row, the tie-low cell feeding every input
# Outputs stay without nets, and the tie-high cell drives a net of its own with no load, kept for an ECO
# that needs a constant one.
set spare_count 0
foreach island $islands {
  lassign $island column row index site
  lassign [lindex $::free_rows $index] row_object row_y height origin site_width orient
  set prefix spare_${column}_$row
  set low_net [odb::dbNet_create $spare_block ${prefix}_lo]
  set high_net [odb::dbNet_create $spare_block ${prefix}_hi]
  set x [expr {$origin + $site * $site_width}]
  set members {}
  foreach {type master count} $spare_content {
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $spare_block $master ${prefix}_${type}_$number]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      lappend members $inst
      incr spare_count
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] == "INPUT"} {
        $iterm connect $low_net
      } elseif {[string match TIELO* [[$inst getMaster] getName]]} {
        $iterm connect $low_net
      } elseif {[string match TIEHI* [[$inst getMaster] getName]]} {
        $iterm connect $high_net
      }
    }
  }
}
global_connect

# Keep every later step off the spares and their tie nets
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$spare_block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set summary [format "spare cells: %d islands of %d cells on a %d by %d grid (pitch %.1f by %.1f um), %d cells; moved %s; dropped %s" \
  [llength $islands] [expr {$spare_count / max(1, [llength $islands])}] $columns $rows \
  [expr {$step_x / $::spare_dbu}] [expr {$step_y / $::spare_dbu}] $spare_count \
  [expr {[llength $moved] ? [join $moved ", "] : "none"}] \
  [expr {[llength $dropped] ? [join [lsort -dictionary $dropped] ", "] : "none"}]]
puts $summary
set channel [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $channel $summary
close $channel
