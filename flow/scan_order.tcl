# Scan chain order along the clock tree

# Step from a net to its driving instance
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Tell cells that only pass a signal on
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Step up from a net through repeaters to the cell that makes its value
proc source_pin {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Key a flop by the path of its clock from the tree's root
# Each net of the path is keyed by its driver's place, so the leaves of one buffer follow each other
# and sibling branches come in order across the die. Cells of one leaf net share one key.
proc clock_key {inst} {
  set net [[$inst findITerm CLK] getNet]
  set key {}
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      break
    }
    set cell [$driver getInst]
    set box [$cell getBBox]
    set key [linsert $key 0 [format "%09d%09d%09d" [$box xMin] [$box yMin] [$net getId]]]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  join $key /
}

proc cell_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order the cells of one leaf net, each the nearest to the one before
proc nearest_order {insts start} {
  set order {}
  set here $start
  while {[llength $insts]} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $insts {
      lassign [cell_point $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set here [cell_point $inst]
    set insts [lreplace $insts $best $best]
  }
  return $order
}

# Reorder every chain of the block
# The work runs in a procedure of its own, since the clock scripts that source this file keep their
# own variables.
proc order_scan_chains {} {
  set block [ord::get_db_block]

  # Find each flop's place in the chains
  # A flop follows the flop whose QN drives its SI, through repair buffers and inverters.
  set flops {}
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      error "scan order: [$inst getName] has no scan input"
    }
    set source [source_pin $net]
    if {$source ne {} && [string match SDF* [[[$source getInst] getMaster] getName]]} {
      set previous [$source getInst]
      if {[dict exists $next $previous]} {
        error "scan order: [$previous getName] feeds two scan inputs"
      }
      dict set next $previous $inst
      dict set has_previous $inst 1
    }
  }

  # Follow each chain from its first flop
  set chains {}
  set placed 0
  foreach inst $flops {
    if {[dict exists $has_previous $inst]} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $next $inst]} {
      set inst [dict get $next $inst]
      lappend chain $inst
    }
    lappend chains $chain
    incr placed [llength $chain]
  }
  if {$placed != [llength $flops]} {
    error "scan order: [expr {[llength $flops] - $placed}] of [llength $flops] flops are on no chain"
  }

  # Reorder every chain but its last flop, which reset sets and which drives scan_out
  # Flops of one leaf net go together and the leaf nets follow the tree, so each scan hop shares its
  # clock path almost to the end and needs little hold delay. Count, length and ends of the chains stay.
  set moved 0
  foreach chain $chains {
    set last [lindex $chain end]
    set body [lrange $chain 0 end-1]
    set leaves [dict create]
    foreach inst $body {
      dict lappend leaves [clock_key $inst] $inst
    }
    set order {}
    set here [cell_point [lindex $body 0]]
    foreach key [lsort [dict keys $leaves]] {
      set members [nearest_order [dict get $leaves $key] $here]
      lappend order {*}$members
      set here [cell_point [lindex $members end]]
    }
    lappend order $last

    # Reconnect the scan inputs in the new order
    set previous [[[lindex $chain 0] findITerm SI] getNet]
    foreach inst $order {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne $previous} {
        $pin disconnect
        $pin connect $previous
        incr moved
      }
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_QN"]
        [$inst findITerm QN] connect $previous
      }
    }
    puts "scan order: chain of [llength $order] flops from [[lindex $order 0] getName] to [$last getName],\
      [dict size $leaves] leaf nets"
  }

  # Remove repeaters left without loads, but never a spare
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_repeater $inst] || [[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "scan order: [llength $chains] chains, $moved scan inputs reconnected, $removed repeaters without loads removed"
}

order_scan_chains
