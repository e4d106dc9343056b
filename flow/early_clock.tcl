# Early clock for the read decision

# The read decision runs in one cycle from the pointer synchronizers' second stage and the code
# registers beside them, through the compare, across the block and into the partitions' read
# multiplexer. Its registers take nothing but the first stage's wire and the read pointer's next value,
# which leave most of the cycle unused, so they are clocked from a net higher up the tree and the read
# gains the difference. The sources are listed in XDB_EARLY_REGISTERS and the gain in XDB_EARLY_SKEW.
set early_block [ord::get_db_block]
set early_corner [[lindex [sta::scenes] 0] name]

# Collect the clock pins of the listed registers
set early_iterms {}
foreach inst [$early_block getInsts] {
  foreach pattern $::env(XDB_EARLY_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm != "NULL" && [$clock_iterm getNet] != "NULL"} {
        lappend early_iterms $clock_iterm
      }
      break
    }
  }
}
if {![llength $early_iterms]} {
  error "early clock: no register matches $::env(XDB_EARLY_REGISTERS)"
}

proc early_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc early_mean {iterms corner} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival [early_pin $iterm] $::env(XDB_ROOT_CLOCK) $corner]}]
  }
  expr {$total / [llength $iterms]}
}

proc early_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Walk up the tree from the first register's leaf net
# Each step passes one tree buffer. The walk stops at the first net that leaves at least the gain and
# the new buffer's own delay, counted at the level's nominal step, and never passes a clock gate or mux.
set before [early_mean $early_iterms $early_corner]
set want [expr {$before - $::env(XDB_EARLY_SKEW) - $::env(XDB_BRANCH_STEP)}]
set source_net [[lindex $early_iterms 0] getNet]
for {set level 0} {$level < 8} {incr level} {
  set driver [early_driver $source_net]
  if {$driver == {} || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    break
  }
  set driver_out [get_pins [$driver getName]/Y]
  if {[pin_arrival $driver_out $::env(XDB_ROOT_CLOCK) $early_corner] <= $want} {
    break
  }
  set source_net [[$driver findITerm A] getNet]
}

# Hang the registers on a buffer of their own beside them
set x 0
set y 0
foreach iterm $early_iterms {
  lassign [pin_place $iterm] pin_x pin_y
  set x [expr {$x + $pin_x}]
  set y [expr {$y + $pin_y}]
}
set dbu [$early_block getDbUnitsPerMicron]
set count [llength $early_iterms]
set buffer [odb::dbInst_create $early_block [[ord::get_db] findMaster $::env(XDB_BRANCH_CELL)] early_clock_buffer]
$buffer setLocation [expr {round($x / $count * $dbu)}] [expr {round($y / $count * $dbu)}]
$buffer setPlacementStatus PLACED
set early_net [odb::dbNet_create $early_block early_clock]
$early_net setSigType CLOCK
[$buffer findITerm A] connect $source_net
[$buffer findITerm Y] connect $early_net
set left_nets {}
foreach iterm $early_iterms {
  lappend left_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $early_net
}

# Remove the leaf buffers that lost every register
foreach net [lsort -unique $left_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set driver [early_driver $net]
  if {$loads == 0 && $driver != {} && [regexp {^BUF} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
global_connect
estimate_parasitics -placement
set after [early_mean $early_iterms $early_corner]

# Move the buffer further up while the registers still fall short of the gain
# The buffer's own delay depends on its load and wire, so the first net is only an estimate. A level of
# the tree is about 40 to 60 ps, so the net that reaches the gain may overshoot it, and delay cells
# ahead of the buffer then take back the difference.
set target [expr {$before - $::env(XDB_EARLY_SKEW)}]
for {set level 0} {$after > $target + 5 && $level < 8} {incr level} {
  set driver [early_driver $source_net]
  if {$driver == {} || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    break
  }
  set source_net [[$driver findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $source_net
  estimate_parasitics -placement
  set after [early_mean $early_iterms $early_corner]
}
lassign [add_delays [list [get_pins [$buffer getName]/A]] [pin_place [$buffer findITerm A]] \
  [list early_mean $early_iterms $early_corner] $target early_clock_delay] after added
puts [format "early clock: %d registers from %.1f to %.1f ps, hung on %s with %d delay buffers" $count $before $after \
  [$source_net getName] $added]
