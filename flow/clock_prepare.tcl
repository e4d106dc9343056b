# Clock tree preparation

# Estimate clock wires on M5
# The platform's estimate is 51 ohm/um, while the tree is routed on the upper layers at about 19.
set_wire_rc -clock -layer M5

# Keep the level's barred cells out of the trees
# The partition's rx_clk tree took one more level, about 29 ps, when the builder put clock inverters at
# its root.
if {[info exists ::env(XDB_CLOCK_DONT_USE)] && $::env(XDB_CLOCK_DONT_USE) ne ""} {
  set_dont_use [get_lib_cells $::env(XDB_CLOCK_DONT_USE)]
  puts "clock prepare: $::env(XDB_CLOCK_DONT_USE) kept out of the trees"
}

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of their
# registers. They go back onto the register tree once it is built.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    continue
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $iterm disconnect
}
puts "clock prepare: [dict size $::sram_clock_nets] SRAM clock pins taken off their nets"

# Place the root mux and the root clock gates beside the clock pin
# Left to placement, the gates sat by the logic that they serve and the wire to them set the depth of
# every gated branch, which moved the top's insertion between 550 and 660 ps from one placement to the
# next.
if {[info exists ::env(XDB_ROOT_CLOCK)] && $::env(XDB_ROOT_CLOCK) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $::env(XDB_ROOT_CLOCK)]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set row_y [expr {min($pin_y, [$core yMax]) - 4 * $dbu}]

  set mux {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set mux [$iterm getInst]
    }
  }
  set roots [list $mux]
  foreach iterm [$mux getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set ::root_clock_pin [list [$mux getName] [[$iterm getMTerm] getName]]
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {[string match ICG* [[$load_inst getMaster] getName]] && [string match $::env(XDB_ROOT_GATES) [$load_inst getName]]} {
        lappend roots $load_inst
      }
    }
  }
  set offset [expr {-2 * $dbu * ([llength $roots] - 1)}]
  foreach inst $roots {
    $inst setLocation [expr {$pin_x + $offset}] $row_y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 4 * $dbu}]
    puts "clock prepare: [$inst getName] placed beside the $::env(XDB_ROOT_CLOCK) pin"
  }
  detailed_placement

  # Take the partitions' clock pins off the tree
  # The tree builder reached them too late for the published insertion behind them. They go onto a
  # branch of their own once the tree is built.
  set ::partition_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "xdb_slice"} {
      continue
    }
    set iterm [$inst findITerm $::env(XDB_ROOT_CLOCK)]
    if {[$iterm getNet] != "NULL"} {
      lappend ::partition_clock_pins [$inst getName]
      $iterm disconnect
    }
  }
  puts "clock prepare: [llength $::partition_clock_pins] partition clock pins taken off the tree"
}
