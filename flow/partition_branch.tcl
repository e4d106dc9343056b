# Clock branches to the partitions

proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  expr {($early + $late) / 2}
}

proc pin_place {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Drive partition clock pins from a trunk buffer, through one buffer for each pair of neighbours
# The pins must already hang on the source net, and the trunk buffer is placed at root_place.
proc partition_trunk {iterms root_place name} {
  set pair_inputs {}
  set ordered [lsort -real -index 0 [lmap iterm $iterms {list [lindex [pin_place $iterm] 0] $iterm}]]
  foreach {first second} $ordered {
    set members {}
    set x 0.0
    set y 0.0
    foreach entry [list $first $second] {
      if {$entry == {}} {
        continue
      }
      set iterm [lindex $entry 1]
      lappend members [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [pin_place $iterm] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $members]
    insert_buffer -buffer_cell $::env(XDB_BRANCH_CELL) -load_pins $members \
      -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name ${name}_pair -net_name ${name}_pair
    set net [get_nets -of_objects [lindex $members 0]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    lappend pair_inputs [get_pins -of_objects $driver -filter "direction == input"]
  }

  # Repeat each leg from the trunk to its pair buffer, since an open wire of 200 um took about 300 ps
  lassign $root_place root_x root_y
  set heads {}
  foreach input $pair_inputs {
    set iterm [[ord::get_db_block] findITerm [get_full_name $input]]
    lassign [pin_place $iterm] x y
    set steps [expr {int((abs($x - $root_x) + abs($y - $root_y)) / $::env(XDB_BRANCH_SPACING))}]
    set head $input
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / ($steps + 1)}]
      set place [list [expr {$x + ($root_x - $x) * $fraction}] [expr {$y + ($root_y - $y) * $fraction}]]
      insert_buffer -buffer_cell $::env(XDB_BRANCH_CELL) -load_pins $head -location $place \
        -buffer_name ${name}_repeat -net_name ${name}_repeat
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $head] -filter "direction == output"]]
      set head [get_pins -of_objects $driver -filter "direction == input"]
    }
    lappend heads $head
  }
  insert_buffer -buffer_cell $::env(XDB_BRANCH_CELL) -load_pins $heads -location $root_place \
    -buffer_name ${name}_trunk -net_name ${name}_trunk
  estimate_parasitics -placement
}

# Give each partition clock pin a buffer beside it and delay buffers up to its target
# Each entry is {iterm target}. Buffers are added until the arrival at the corner is within half a
# buffer of the target, the first one counted at the level's nominal step.
proc partition_delays {entries clock corner name} {
  set report {}
  foreach entry $entries {
    lassign $entry iterm target
    set instance [[$iterm getInst] getName]
    set pin [get_pins $instance/[[$iterm getMTerm] getName]]
    set place [pin_place $iterm]
    insert_buffer -buffer_cell $::env(XDB_BRANCH_CELL) -load_pins $pin -location $place \
      -buffer_name ${name}_branch -net_name ${name}_branch
    estimate_parasitics -placement
    set arrival [pin_arrival $pin $clock $corner]
    set added 0
    set step $::env(XDB_BRANCH_STEP)
    set trim [expr {[info exists ::env(XDB_CLOCK_TRIM_CELLS)] && $name == "partition_clock"}]
    set names [list [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]]
    while {$target - $arrival > ($trim ? $step : $step / 2) && $added < 20} {
      insert_buffer -buffer_cell $::env(XDB_CLOCK_DELAY_CELL) -load_pins $pin -location $place \
        -buffer_name ${name}_branch -net_name ${name}_branch
      lappend names [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
      incr added
      estimate_parasitics -placement
      set previous $arrival
      set arrival [pin_arrival $pin $clock $corner]
      set step [expr {$arrival - $previous}]
    }

    # Trim the delay buffers up to the target, and the branch buffer last
    if {$trim} {
      set arrival [trim_delays [concat [lrange $names 1 end] [lrange $names 0 0]] [list pin_arrival $pin $clock $corner] \
        $target 5 $::env(XDB_BRANCH_TRIM_CELLS)]
    }
    lappend report [format "%s %s: arrival %.1f ps after %d delay buffers, target %.1f ps" \
      [get_full_name $pin] $corner $arrival $added $target]
  }
  return $report
}

# Trim a chain of delay buffers up to a target
# Each buffer in turn takes the first of the trim cells, slowest first, that makes the measured arrival
# later and keeps it within the tolerance above the target, since one more buffer is a step of about
# 35 ps at the slow corner. The command measures the arrival, and the cells default to the level's.
proc trim_delays {names measure target tolerance {cells {}}} {
  set block [ord::get_db_block]
  set value [uplevel #0 $measure]
  foreach name $names {
    if {$value >= $target - $tolerance} {
      break
    }
    set inst [$block findInst $name]
    set original [$inst getMaster]
    if {![llength $cells]} {
      set cells $::env(XDB_CLOCK_TRIM_CELLS)
    }
    foreach cell $cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [uplevel #0 $measure]
      if {$trial <= $target + $tolerance && $trial > $value} {
        set value $trial
        break
      }
      $inst swapMaster $original
      estimate_parasitics -placement
    }
  }
  return $value
}

# Add delay ahead of some clock pins, one buffer at a time, until the measured arrival is near a target
# Each buffer takes whichever of the delay and trim cells brings the arrival closest to the target. The
# command measures the arrival.
proc add_delays {pins place measure target name} {
  set block [ord::get_db_block]
  set value [uplevel #0 $measure]
  set added 0
  while {$value < $target - 5 && $added < 4} {
    insert_buffer -buffer_cell $::env(XDB_CLOCK_DELAY_CELL) -load_pins $pins -location $place \
      -buffer_name $name -net_name $name
    set inst [$block findInst [get_full_name [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]]]
    incr added
    set best {}
    foreach cell [concat $::env(XDB_CLOCK_DELAY_CELL) $::env(XDB_CLOCK_TRIM_CELLS)] {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [uplevel #0 $measure]
      if {$best == {} || abs($trial - $target) < abs([lindex $best 1] - $target)} {
        set best [list $cell $trial]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
    set value [uplevel #0 $measure]
  }
  list $value $added
}
