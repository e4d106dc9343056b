# Pin rows along the die edge

# Snap a position to the nearest track of a layer
proc track_position {layer_name axis value} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis == "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [expr {[$block getDbUnitsPerMicron] * 1.0}]
  set index [expr {round(($value * $dbu - $origin) / $step)}]
  return [expr {($origin + $index * $step) / $dbu}]
}

# Place pins in order along one edge, evenly spread from start to end (um along the edge)
proc place_pin_row {names edge start end} {
  global pin_layer
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr {[[ord::get_db_block] getDbUnitsPerMicron] * 1.0}]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      south {
        set layer $pin_layer(vertical)
        set location [list [track_position $layer x $along] [expr {[$die yMin] / $dbu}]]
        set size {0.024 0.192}
      }
      north {
        set layer $pin_layer(vertical)
        set location [list [track_position $layer x $along] [expr {[$die yMax] / $dbu}]]
        set size {0.024 0.192}
      }
      west {
        set layer $pin_layer(horizontal)
        set location [list [expr {[$die xMin] / $dbu}] [track_position $layer y $along]]
        set size {0.192 0.024}
      }
      east {
        set layer $pin_layer(horizontal)
        set location [list [expr {[$die xMax] / $dbu}] [track_position $layer y $along]]
        set size {0.192 0.024}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Expand a bus into bit names, lowest bit first
proc bus_bits {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
