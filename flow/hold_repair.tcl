# Hold repair at each endpoint

# Find the endpoints under the hold margin
# Returns {endpoint slack} of each, its worst over the corners, in ps. An endpoint whose worst hold
# path starts at an input port must meet the margin plus XDB_PORT_HOLD_EXTRA (ps, none if unset).
proc port_hold_extra {} {
  expr {[info exists ::env(XDB_PORT_HOLD_EXTRA)] ? $::env(XDB_PORT_HOLD_EXTRA) : 0}
}

proc hold_misses {margin} {
  set misses [dict create]
  set extra [port_hold_extra]
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin + $extra}] -group_path_count 100000 \
      -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack >= $margin && ![end_from_port $path]} {
      continue
    }
    dict set misses [get_full_name [get_property $path endpoint]] $slack
  }
  return $misses
}

# Tell whether a timing path starts at an input port
proc end_from_port {path} {
  llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]
}

# The hold margin of an endpoint, with the extra of an endpoint whose worst hold path starts at a port
proc end_margin {end margin} {
  set hold [lindex [find_timing_paths -path_delay min -to $end] 0]
  expr {$hold ne "" && [end_from_port $hold] ? $margin + [port_hold_extra] : $margin}
}

# Worst hold and setup slack at an endpoint pin or port, in ps
proc end_slacks {end} {
  set hold [lindex [find_timing_paths -path_delay min -to $end] 0]
  set setup [lindex [find_timing_paths -path_delay max -to $end] 0]
  list [expr {$hold eq "" ? 1e6 : [get_property $hold slack]}] [expr {$setup eq "" ? 1e6 : [get_property $setup slack]}]
}

# Put a delay cell in front of each endpoint under the hold margin
# The router's own hold repair kept adding buffers long after every endpoint met its margin (774 for
# one endpoint 0.9 ps short, 4,099 for three), so each endpoint under the margin gets a delay cell of
# its own in front of its pin instead. The cell is placed at the endpoint and takes the smallest of the
# kit's delay cells that meets the margin, or the largest that keeps the endpoint's setup at the lower
# of its own and the setup margin. An endpoint that is still short after its first cell gets a second
# in the next round. The cells are named after the prefix. A cell at an endpoint listed in limits, a
# dict of endpoint and ps, may add no more delay than its entry. Returns a line for the summary.
proc repair_hold_ends {margin setup_margin prefix {limits {}}} {
  set block [ord::get_db_block]
  set cells [lmap name $::env(XDB_HOLD_CELLS) {[ord::get_db] findMaster $name}]
  set added 0
  set blocked [dict create]
  unset_dont_use [get_lib_cells [lmap name $::env(XDB_HOLD_CELLS) {string cat */ $name}]]
  for {set round 1} {$round <= 3} {incr round} {
    set misses [hold_misses $margin]
    if {![dict size $misses]} {
      break
    }
    puts "eco: hold round $round, [dict size $misses] endpoints under $margin ps"
    dict for {name slack} $misses {
      if {[dict exists $blocked $name] || [string match spare_* $name]} {
        continue
      }
      set port [get_ports -quiet $name]
      if {[llength $port]} {
        set end $port
        set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
        set anchor [lindex [$net getBTerms] 0]
        set box [$anchor getBBox]
      } else {
        set end [get_pins $name]
        set parts [split $name /]
        set inst [$block findInst [join [lrange $parts 0 end-1] /]]
        set box [$inst getBBox]
      }
      set place [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      set setup_before [lindex [end_slacks $end] 1]
      set end_target [end_margin $end $margin]
      set floor [expr {min($setup_before, $setup_margin)}]
      set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : 1e6}]
      set cell_name ${prefix}_[incr added]
      if {[llength $port]} {
        insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell [[lindex $cells 0] getName] \
          -location $place -buffer_name $cell_name -net_name $cell_name
      } else {
        insert_buffer -load_pins $end -buffer_cell [[lindex $cells 0] getName] -location $place \
          -buffer_name $cell_name -net_name $cell_name
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $end] -filter "direction == output"]]]]
      set best {}
      foreach cell $cells {
        $inst swapMaster $cell
        lassign [end_slacks $end] hold setup
        if {$setup < $floor || $setup_before - $setup > $limit} {
          break
        }
        set best $cell
        if {$hold >= $end_target} {
          break
        }
      }
      if {$best eq {}} {
        take_out $inst
        incr added -1
        dict set blocked $name 1
      } else {
        $inst swapMaster $best
      }
    }
  }
  set_dont_use [get_lib_cells [lmap name $::env(XDB_HOLD_CELLS) {string cat */ $name}]]
  set left [hold_misses $margin]
  format "%d delay cells added in front of hold endpoints, %d left out for their setup, %d endpoints left under %s ps%s" \
    $added [dict size $blocked] [dict size $left] $margin [expr {[dict size $left] ? " ([lrange [dict keys $left] 0 4])" : ""}]
}

# Take a buffer out again and join its input and output nets
# The net that holds a port is kept, so that an output port stays on the net of its own name, which
# the flat timing and clock reports look for in the parasitics.
proc take_out {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set keep $input
  set drop $output
  if {[llength [$output getBTerms]] && ![llength [$input getBTerms]]} {
    set keep $output
    set drop $input
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$drop getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  foreach bterm [$drop getBTerms] {
    $bterm disconnect
    $bterm connect $keep
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
}
