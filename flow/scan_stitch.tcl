# Scan chain stitching

set block [ord::get_db_block]

# Place the cells once, so the chains can follow their locations
# Every pin is placed with the floorplan, so the stock flow skips its own placement without pins.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "scan stitch: first global placement of $unplaced cells"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Find the net of a port or an output pin, made anew where none is connected
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Follow a clock net back through buffers, clock gates and test muxes to its port
proc clock_source {net depth} {
  global clock_ports
  if {$depth > 40 || $net == "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [clock_source [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    }
    set found {}
    foreach input [$inst getITerms] {
      if {[$input getIoType] != "INPUT" || [$input getSigType] != "SIGNAL"} {
        continue
      }
      set source [clock_source [$input getNet] [expr {$depth + 1}]]
      if {[lsearch -exact $clock_ports $source] >= 0} {
        return $source
      }
      lappend found $source
    }
    return [lindex $found 0]
  }
  return {}
}

# Order cells in bands, each band running the other way from the last
proc serpentine {insts} {
  set count [llength $insts]
  if {$count < 2} {
    return $insts
  }
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -real -decreasing -index 2 $points]
  set bands [expr {max(1, round(sqrt($count / 8.0)))}]
  set per_band [expr {int(ceil($count / double($bands)))}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $points [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    if {$band % 2 == 0} {
      set members [lsort -real -increasing -index 1 $members]
    } else {
      set members [lsort -real -decreasing -index 1 $members]
    }
    foreach point $members {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# Match a cell's name, brackets and escapes left out, against patterns
proc name_matches {inst patterns} {
  set name [string map {\\ {} [ {} ] {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Read the chain plan: clock port, then the chain indices it feeds
set ::clock_ports {}
set chain_plan [dict create]
foreach entry $::env(XDB_SCAN_CHAINS) {
  lassign [split $entry :] port indices
  lappend ::clock_ports $port
  dict set chain_plan $port [split $indices ,]
}

# Sort the scan flops by their clock tree
# Spare flops stay off the chains, with their clock and scan pins tied low.
set flops [dict create]
foreach port $::clock_ports {
  dict set flops $port {}
}
set strays {}
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet] 0]
  if {[dict exists $flops $source]} {
    dict lappend flops $source $inst
  } else {
    lappend strays "[$inst getName] ($source)"
  }
}
if {[llength $strays] > 0} {
  puts "scan stitch: flops on no planned tree: [lrange $strays 0 9]"
  error "scan stitch: [llength $strays] flops on no planned clock tree"
}
puts "scan stitch: $spares spare flops left off the chains"

# Split a tree over its chains by x, then order each chain
# Every chain ends on a flop that reset sets, so that scan_out is known after a reset in the functional
# mode as well. Each chain's band takes the nearest such flop to its middle as its end.
set scan_enable [port_net scan_en]
dict for {port indices} $chain_plan {
  set by_x {}
  foreach inst [dict get $flops $port] {
    set box [$inst getBBox]
    lappend by_x [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set by_x [lsort -real -increasing -index 1 $by_x]
  set count [llength $indices]
  set ends {}
  for {set part 0} {$part < $count} {incr part} {
    set middle [lindex $by_x [expr {int(([llength $by_x] * ($part + 0.5)) / $count)}] 1]
    set nearest {}
    foreach point $by_x {
      set inst [lindex $point 0]
      if {[name_matches $inst $::env(XDB_CHAIN_ENDS)] && [lsearch -exact $ends $inst] < 0 &&
          ($nearest == {} || abs([lindex $point 1] - $middle) < abs([lindex $nearest 1] - $middle))} {
        set nearest $point
      }
    }
    if {$nearest == {}} {
      error "scan stitch: the $port tree has too few flops that reset sets to end its $count chains"
    }
    lappend ends [lindex $nearest 0]
  }
  set rest {}
  foreach point $by_x {
    if {[lsearch -exact $ends [lindex $point 0]] < 0} {
      lappend rest $point
    }
  }
  set by_x $rest
  set share [expr {int(ceil([llength $by_x] / double($count)))}]
  set part 0
  foreach index $indices {
    set chain {}
    foreach point [lrange $by_x [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
      lappend chain [lindex $point 0]
    }
    set chain [serpentine $chain]
    lappend chain [lindex $ends $part]
    incr part

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $chain] - 1}]
    if {$last >= 0 && [name_matches [lindex $chain end] $::env(XDB_SYNC_FIRST_STAGES)]} {
      for {set position [expr {$last - 1}]} {$position >= 0} {incr position -1} {
        if {![name_matches [lindex $chain $position] $::env(XDB_SYNC_FIRST_STAGES)]} {
          set moved [lindex $chain $position]
          set chain [lreplace $chain $position $position]
          lappend chain $moved
          break
        }
      }
    }
    if {$last >= 0 && [name_matches [lindex $chain end] $::env(XDB_SYNC_FIRST_STAGES)]} {
      error "scan stitch: chain $index can only end on a synchronizer"
    }

    # Connect scan_in, the flops in order, then scan_out
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    $out disconnect
    $out connect $previous
    puts "scan stitch: chain $index on $port, [llength $chain] flops, ends at [[lindex $chain end] getName]"
  }
}
