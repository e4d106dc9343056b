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
    while {$target - $arrival > $step / 2 && $added < 20} {
      insert_buffer -buffer_cell $::env(XDB_CLOCK_DELAY_CELL) -load_pins $pin -location $place \
        -buffer_name ${name}_branch -net_name ${name}_branch
      incr added
      estimate_parasitics -placement
      set previous $arrival
      set arrival [pin_arrival $pin $clock $corner]
      set step [expr {$arrival - $previous}]
    }
    lappend report [format "%s %s: arrival %.1f ps after %d delay buffers, target %.1f ps" \
      [get_full_name $pin] $corner $arrival $added $target]
  }
  return $report
}
