# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(XDB_ROOT)/flow/partition_branch.tcl

# Read the constraints again with the tree built
# The port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(XDB_SDC)
estimate_parasitics -placement

# Find the nets of a clock branch
# The walk goes through tree buffers and inverters and stops at registers and clock gates. Only nets
# behind an even number of inverters are returned, each with the place of one of its sinks.
proc branch_nets {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set places {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend places [lrange [$iterm getAvgXY] 1 2]
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $name kind]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend queue [list [$out getNet] [expr {$inverted ^ ($kind == "INV")}]]
          }
        }
      }
    }
    if {!$inverted && ![string match sram_clock_delay* [$current getName]]} {
      lappend found [list $current $places]
    }
  }
  return $found
}

# Step up through buffers from the SRAMs' own net to the net of their branch
proc branch_root {net} {
  for {set level 0} {$level < 8} {incr level} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == {} || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Hang each SRAM on its own branch of the tree
# Each SRAM's clock aims at the mean arrival of the registers that it reads from and writes to. The pin
# is joined through delay buffers to the branch net that leaves just enough time for them and for the
# wire, counted as 1.5 ps a micron, or else to the one that makes it least late. Only nets of tree
# buffers are taken, since a wire to the SRAM on a clock gate's own output slowed the whole branch
# behind that gate by about 120 ps.
proc sram_target {sram clock corner} {
  set latencies [dict get [::clock_arrival::sinks $clock] $corner]
  set pin [get_pins $sram/clk]
  set own {}
  set inputs [lsearch -all -inline -not [get_pins -of_objects [get_cells $sram] -filter "direction == input"] $pin]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[dict exists $latencies $start]} {
      lappend own [dict get $latencies $start]
    }
  }
  foreach end [get_fanout -from [get_pins -of_objects [get_cells $sram] -filter "direction == output"] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if {[llength $clock_pin] && [dict exists $latencies $clock_pin]} {
      lappend own [dict get $latencies $clock_pin]
    }
  }
  expr {[tcl::mathop::+ {*}$own] / [llength $own]}
}

# An SRAM may be clocked ahead of its registers by a lead that its level sets. The model's 50 ps hold
# time at every corner then takes fewer delay cells at the inputs, and its outputs gain what its
# inputs give up.
set sram_lead [expr {[info exists ::env(XDB_SRAM_CLOCK_LEAD)] ? $::env(XDB_SRAM_CLOCK_LEAD) : 0}]
set hung 0
set clock core_clk
set corner [[lindex [sta::scenes] 0] name]
set locations [dict create]
dict for {sram net_name} $::sram_clock_nets {
  set pin [get_pins $sram/clk]
  set target [expr {[sram_target $sram $clock $corner] - $sram_lead}]

  set iterm [[$block findInst $sram] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_score {}
  foreach candidate [branch_nets [branch_root [$block findNet $net_name]]] {
    lassign $candidate net places
    set driver [driver_pin $net]
    if {$driver == {} || ![string match BUF* [get_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]]} {
      continue
    }
    set arrival [pin_arrival $driver $clock $corner]
    set distance {}
    foreach place $places {
      lassign $place x y
      set gap [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance == {} || $gap < $distance} {
        set distance $gap
        set near [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    if {$arrival == {} || $distance == {}} {
      continue
    }
    set slack [expr {$target - 30 - 1.5 * $distance - $arrival}]
    set score [expr {$slack >= 0 ? $slack : -3 * $slack}]
    if {$best_score == {} || $score < $best_score} {
      set best $net
      set best_score $score
      set best_place $near
    }
  }
  if {$best == {}} {
    error "clock repair: no branch net found for $sram"
  }
  $iterm connect $best
  incr hung

  # Put a strong first buffer beside the branch and the rest beside the SRAM
  # The wire to the SRAM then hangs on the first buffer and not on the branch, where it slowed every
  # register behind the branch by up to 80 ps.
  set location [list [expr {$pin_x / double($dbu) + 2.0}] [expr {$pin_y / double($dbu)}]]
  dict set locations $sram $location
  set added 0
  set arrival [pin_arrival $pin $clock $corner]
  set step 0
  while {$added == 0 || ($target - $arrival > $step / 2 && $added < 12)} {
    if {$added == 0} {
      insert_buffer -buffer_cell $::env(XDB_SRAM_CLOCK_DRIVER) -load_pins $pin -location $best_place \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
    } else {
      insert_buffer -buffer_cell $::env(XDB_CLOCK_DELAY_CELL) -load_pins $pin -location $location \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
    }
    incr added
    estimate_parasitics -placement
    set previous $arrival
    set arrival [pin_arrival $pin $clock $corner]
    set step [expr {$arrival - $previous}]
  }
  puts [format "clock repair: %s on %s and %d delay buffers, clock at %.1f ps, its registers at %.1f ps" \
    $sram [$best getName] $added $arrival $target]
}

# Delay the SRAM clocks again once all are hung
# Each SRAM that was hung adds wire to its branch, which moves the registers of the SRAMs hung before.
set sram_report {}
dict for {sram location} $locations {
  set pin [get_pins $sram/clk]
  set target [expr {[sram_target $sram $clock $corner] - $sram_lead}]
  set arrival [pin_arrival $pin $clock $corner]
  set added 0
  while {$target - $arrival > 15 && $added < 8} {
    insert_buffer -buffer_cell $::env(XDB_CLOCK_DELAY_CELL) -load_pins $pin -location $location \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    incr added
    estimate_parasitics -placement
    set arrival [pin_arrival $pin $clock $corner]
  }
  lappend sram_report [format "sram %s: clock %.1f ps, its registers %.1f ps, %d more delay buffers" \
    $sram $arrival $target $added]
}

# Buffer every input port that meets logic
# The stock port buffering passes by inputs under case analysis (scan_in) and the clock ports, whose
# tree may start at a mux pin. Sign-off wants a buffer at every port that switches.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $::env(XDB_PORT_BUFFER_CELL) \
      -buffer_name port_buffer -net_name port_buffer
    incr port_buffers
  }
}
puts "clock repair: $port_buffers input ports buffered"

# Delay the clock roots to their planned insertion
# A clock whose mean arrival at the slow corner falls short of its aim gets buffers at its port, ahead
# of the root mux, so every register of the tree and every partition pin moves by the same time. The
# clock whose partition pins hang on a branch of their own is delayed behind its root mux instead,
# where the branch does not see it.
proc mean_arrival {clock} {
  set found [::clock_arrival::sinks $clock]
  set pins [dict get $found [lindex [dict keys $found] 0]]
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

set aims [dict create]
foreach aim [expr {[info exists ::env(XDB_CLOCK_AIMS)] ? $::env(XDB_CLOCK_AIMS) : {}}] {
  lassign [split $aim :] clock target
  dict set aims $clock $target
  set port [get_ports $clock]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {[info exists ::root_clock_pin] && $clock == $::env(XDB_ROOT_CLOCK)} {
    lassign $::root_clock_pin root_name root_pin
    set net [[[$block findInst $root_name] findITerm $root_pin] getNet]
  }
  set mean [mean_arrival $clock]
  set added 0
  set names {}
  if {![info exists ::env(XDB_CLOCK_TRIM_CELLS)]} {
    while {$mean < $target - 10 && $added < 40} {
      insert_buffer -net [$net getName] -buffer_cell $::env(XDB_CLOCK_DELAY_CELL) \
        -buffer_name ${clock}_delay -net_name ${clock}_delay
      incr added
      estimate_parasitics -placement
      set mean [mean_arrival $clock]
    }
  } else {
    # Stop a step short of the aim and trim the delay buffers up to it
    set step $::env(XDB_BRANCH_STEP)
    while {$target - $mean > $step && $added < 40} {
      set before_names [lmap inst [$block getInsts] {
        if {![string match ${clock}_delay* [$inst getName]]} continue
        $inst getName
      }]
      insert_buffer -net [$net getName] -buffer_cell $::env(XDB_CLOCK_DELAY_CELL) \
        -buffer_name ${clock}_delay -net_name ${clock}_delay
      foreach inst [$block getInsts] {
        if {[string match ${clock}_delay* [$inst getName]] && [$inst getName] ni $before_names} {
          lappend names [$inst getName]
        }
      }
      incr added
      estimate_parasitics -placement
      set previous $mean
      set mean [mean_arrival $clock]
      set step [expr {$mean - $previous}]
    }
    set mean [trim_delays $names [list mean_arrival $clock] $target 5]
  }
  puts [format "clock repair: %s mean arrival %.1f ps after %d delay buffers, aim %s ps" $clock $mean $added $target]
}

# Hang the partitions' clock pins on a branch of their own
# Each pin is driven earlier than the top's aim by the insertion that the partition's view publishes,
# so both levels meet at the aim. The top's mean still rises in the repairs that follow, so a level
# may give an offset that moves the partitions' registers by as much. The branch leaves the root mux.
set slice_core_latency 0.0
set slice_core_range {0.0 0.0}
if {[file exists $::env(XDB_SLICE_LATENCY)]} {
  source $::env(XDB_SLICE_LATENCY)
}
set partition_report {}
if {[info exists ::partition_clock_pins] && [llength $::partition_clock_pins]} {
  # Stop on a missing or empty published insertion
  # A placed partition publishes zero, and its pins would then be driven a whole tree late.
  if {$slice_core_latency <= 0} {
    error "clock repair: no core_clk insertion published in $::env(XDB_SLICE_LATENCY)"
  }
  set clock $::env(XDB_ROOT_CLOCK)
  set corner [[lindex [sta::scenes] 0] name]
  lassign $::root_clock_pin root_name root_pin
  set root_iterm [[$block findInst $root_name] findITerm $root_pin]
  set mean [expr {[dict exists $aims $clock] ? [dict get $aims $clock] : [mean_arrival $clock]}]
  set offset [expr {[info exists ::env(XDB_PARTITION_CLOCK_OFFSET)] ? $::env(XDB_PARTITION_CLOCK_OFFSET) : 0}]
  set target [expr {$mean + $offset - $slice_core_latency}]
  set iterms {}
  foreach name $::partition_clock_pins {
    set iterm [[$block findInst $name] findITerm $clock]
    $iterm connect [$root_iterm getNet]
    lappend iterms $iterm
  }
  partition_trunk $iterms [pin_place $root_iterm] partition_clock
  set partition_report [partition_delays [lmap iterm $iterms {list $iterm $target}] $clock $corner partition_clock]
  foreach line $partition_report {
    puts "clock repair: $line"
  }
}

if {[info exists ::env(XDB_EARLY_REGISTERS)]} {
  source $::env(XDB_ROOT)/flow/early_clock.tcl
}

# Order the scan chains along the finished tree, ahead of hold repair
source $::env(XDB_ROOT)/flow/scan_order.tcl

read_sdc $::env(XDB_SDC)
estimate_parasitics -placement

# Repair setup, then hold with its margin
set before [llength [$block getInsts]]
source $::env(XDB_ROOT)/flow/register_vt.tcl
repair_timing_helper -setup
set after_setup [llength [$block getInsts]]

# Free the kit's delay cells for hold repair alone
# The dont-use list bars every fractional size and these with them. Each SRAM input needs about 55 ps
# of hold at every corner, which takes several plain buffers but one delay cell.
set hold_cells [get_lib_cells [lmap name $::env(XDB_HOLD_CELLS) {string cat */ $name}]]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report latency and skew by clock and corner
set summary {}
foreach clock [lmap object [all_clocks] {get_name $object}] {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set values {}
    dict for {pin time} $pins {
      if {![string match fakeram* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
        lappend values $time
      }
    }
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend summary [format "clock %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}

# Report the capture registers behind the PHY receive pins against their tree's mean
set capture [get_ports -quiet phy_rx_data*]
set clocks [lmap object [all_clocks] {get_name $object}]
if {[llength $capture] && "rx_clk" in $clocks} {
  set clock_pins {}
  foreach pin [get_fanout -from $capture -endpoints_only -flat] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    lappend clock_pins [get_full_name [get_pins $instance/CLK]]
  }
  dict for {corner pins} [::clock_arrival::sinks rx_clk] {
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    dict for {pin time} $pins {
      if {[get_full_name $pin] in $clock_pins} {
        set worst [expr {max($worst, abs($time - $mean))}]
      }
    }
    lappend summary [format "capture rx_clk %s: %d registers, furthest %.1f ps from the mean" \
      $corner [llength [lsort -unique $clock_pins]] $worst]
  }
}

# Report the partitions' registers through their published insertion, and core_clk over both levels
# The published figures are taken at the slow corner.
set partition_names [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "xdb_slice"} continue
  $inst getName
}]
if {[llength $partition_names]} {
  set corner [[lindex [sta::scenes] 0] name]
  set values {}
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] $corner] {
    if {![string match fakeram* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      lappend values $time
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  foreach name $partition_names {
    set pin [get_pins $name/core_clk]
    foreach scene [sta::scenes] {
      lappend summary [format "partition pin %s/core_clk %s: arrival %.1f ps" $name [$scene name] \
        [pin_arrival $pin core_clk [$scene name]]]
    }
    set arrival [pin_arrival $pin core_clk $corner]
    set first [expr {$arrival + [lindex $slice_core_range 0]}]
    set last [expr {$arrival + [lindex $slice_core_range 1]}]
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
    lappend summary [format "partition core_clk %s %s: registers at %.1f to %.1f ps, mean %.1f ps" \
      $name $corner $first $last [expr {$arrival + $slice_core_latency}]]
  }
  set levels_skew [expr {$high - $low}]
  set levels_latest $high
  lappend summary [format "core_clk %s over both levels: %.1f to %.1f ps, skew %.1f ps" \
    $corner $low $high $levels_skew]
}

# Report slack, SRAM clocks and counts
lappend summary [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
lappend summary {*}$sram_report
set cells [llength [$block getInsts]]
lappend summary [format "cells %d, %d SRAMs hung on the tree, %d ports buffered, %d cells added in setup repair, %d hold buffers" \
  $cells $hung $port_buffers [expr {$after_setup - $before}] $hold_buffers]
set channel [open $::env(REPORTS_DIR)/clock_summary.txt w]
foreach line $summary {
  puts "clock repair: $line"
  puts $channel $line
}
close $channel
report_clock_skew > $::env(REPORTS_DIR)/clock_skew.rpt
report_clock_latency > $::env(REPORTS_DIR)/clock_latency.rpt

# Stop a tree that is past its stop by the stage's own estimate
# Routing moved the latest register by only a few ps in every release, so such a tree would miss its
# limit at sign-off. A stop names a clock and the latest register's arrival at the slow corner, or the
# core_clk skew over both levels. The SRAMs' clock pins are left out, as in the summary above and in
# the clock report, since the insertion limit is set for registers. An SRAM's clock is aimed at its own
# registers, and its paths are timed with the rest.
set corner [[lindex [sta::scenes] 0] name]
set stops {}
foreach stop [expr {[info exists ::env(XDB_CLOCK_LATEST_STOP)] ? $::env(XDB_CLOCK_LATEST_STOP) : {}}] {
  lassign [split $stop :] clock limit
  set values {}
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
    if {![string match fakeram* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      lappend values $time
    }
  }
  if {![llength $values]} {
    error "clock repair: no register of $clock found for its stop"
  }
  set latest [tcl::mathfunc::max {*}$values]
  if {$clock == "core_clk" && [info exists levels_latest]} {
    set latest [expr {max($latest, $levels_latest)}]
  }
  puts [format "clock repair: %s latest register %.1f ps at %s, stop at %s ps" $clock $latest $corner $limit]
  if {$latest > $limit} {
    lappend stops [format "%s reaches a register at %.1f ps, past the stop at %s ps" $clock $latest $limit]
  }
}
if {[info exists ::env(XDB_CLOCK_SKEW_STOP)]} {
  if {![info exists levels_skew]} {
    error "clock repair: the core_clk skew over both levels was not measured"
  }
  puts [format "clock repair: core_clk skew over both levels %.1f ps at %s, stop at %s ps" $levels_skew $corner \
    $::env(XDB_CLOCK_SKEW_STOP)]
  if {$levels_skew > $::env(XDB_CLOCK_SKEW_STOP)} {
    lappend stops [format "core_clk skew over both levels is %.1f ps, past the stop at %s ps" $levels_skew \
      $::env(XDB_CLOCK_SKEW_STOP)]
  }
}
if {[llength $stops]} {
  error "clock repair: stopped, [join $stops { and }]"
}
