# Hold repair cells and their endpoints

set out $::env(XDB_HOLD_OUT)
set job $::env(XDB_HOLD_JOB)

# Delay cells that the clock scripts put into the trees are not hold cells
proc is_hold_cell {inst} {
  set name [$inst getName]
  if {[regexp {clock|clk_delay|scan_root|scan_tree} $name]} {
    return 0
  }
  expr {[regexp {^(hold[0-9]+|scan_entry_delay)} $name] || [string match HB* [[$inst getMaster] getName]]}
}

# List the hold cells of an earlier stage and stop
if {$job eq "names"} {
  read_db $::env(XDB_HOLD_DB)
  set channel [open $out/names.tsv w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_cell $inst]} {
      puts $channel "name\t[$inst getName]"
    }
  }
  close $channel
  puts "HOLDS done names"
  exit
}

# Read one corner and the routed top
foreach lib $::env(XDB_HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(XDB_HOLD_DB)
set block [ord::get_db_block]

# Read the constraints as the repair saw them
# With the tree built, the port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(XDB_HOLD_SDC)
foreach fragment $::env(XDB_HOLD_CASES) {
  puts "holds: reading $fragment"
  source $fragment
}
read_spef $::env(XDB_HOLD_SPEF)
set_propagated_clock [all_clocks]
puts "holds: $job, [llength [$block getInsts]] instances, worst hold slack [sta::worst_slack -min] ps"

# Trace the endpoints behind a pin
# A constant from case analysis stops the trace at the input of a plain gate, which get_fanout then lists
# as an endpoint although it has no check, so such pins are dropped.
proc checked_ends {pin} {
  set found {}
  foreach end [get_fanout -from $pin -endpoints_only -flat] {
    set owner [get_cells -quiet -of_objects $end]
    if {$owner ne "" && [string match *_ASAP7_75t_* [get_property $owner ref_name]]
        && ![get_property $owner is_sequential]} {
      continue
    }
    lappend found $end
  }
  return $found
}

# Walk each tree of hold cells from its head
# A hold cell has one input, so the cells behind one driver form a tree. Every load that is not a hold
# cell is an exit of the tree.
set channel [open $out/cells.tsv w]
set heads {}
set members [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set input [$inst findITerm A]
  set parent -
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [is_hold_cell [$iterm getInst]]} {
        set parent [[$iterm getInst] getName]
      }
    }
  }
  if {$parent eq "-"} {
    lappend heads $inst
  }
  dict set members [$inst getName] 1
  puts $channel "cell\t[$inst getName]\t[[$inst getMaster] getName]\t$parent"
}

# Write the exits of each cell with the timing endpoints behind them
foreach inst [$block getInsts] {
  if {![dict exists $members [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    puts $channel "open\t[$inst getName]"
    continue
  }
  set net [$output getNet]
  foreach bterm [$net getBTerms] {
    puts $channel "exit\t[$inst getName]\t[$bterm getName]\tport\t[$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $members [[$iterm getInst] getName]]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    set ends [checked_ends [get_pins $name]]
    puts $channel "exit\t[$inst getName]\t$name\t$master\t[join [lmap end $ends {get_full_name $end}] { }]"
  }
}

close $channel

proc clock_midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} {
    return nan
  }
  expr {($early + $late) / 2}
}

# Time the worst path through each tree to each of its endpoints
# Each line gives the slack, the launch clock arrival at the startpoint, the arrival at the capture
# clock pin, the required time, and the delay from the head's input to where the path leaves the tree.
set channel [open $out/paths.tsv w]
set timed 0
foreach head $heads {
  set through [get_pins [$head getName]/A]
  set ends [checked_ends [get_pins [$head getName]/Y]]
  foreach end $ends {
    set end_name [get_full_name $end]
    set paths [find_timing_paths -path_delay min -through $through -to $end]
    if {![llength $paths]} {
      puts $channel "untimed\t[$head getName]\t$end_name"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set first [lindex $points 0]
    set start [get_property $first pin]
    set launch [get_property $first arrival]
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      set launch [clock_midway $start]
    }
    set entry {}
    set leave {}
    foreach point $points {
      set pin [get_property $point pin]
      set owner [get_cells -quiet -of_objects $pin]
      if {$entry eq ""} {
        if {[get_full_name $pin] eq "[$head getName]/A"} {
          set entry [get_property $point arrival]
        }
      } elseif {$leave eq "" && ($owner eq "" || ![dict exists $members [get_full_name $owner]])} {
        set leave [get_property $point arrival]
      }
    }
    set last [lindex $points end]
    set required [expr {[get_property $last arrival] - $slack}]
    set capture_pin [get_property $path endpoint_clock_pin]
    set capture nan
    set slew nan
    set capture_name -
    if {$capture_pin ne "" && $capture_pin ne "NULL"} {
      set capture_name [get_full_name $capture_pin]
      set capture [clock_midway $capture_pin]
      set slew [get_property $capture_pin slew_max_rise]
    }
    set setup nan
    if {$::env(XDB_HOLD_SETUP) eq "1"} {
      set worst [lindex [find_timing_paths -path_delay max -to $end] 0]
      if {$worst ne ""} {
        set setup [get_property $worst slack]
      }
    }
    puts $channel [join [list path [$head getName] $end_name [get_full_name $start] $slack $launch $capture_name \
      $capture $slew $required [expr {$leave - $entry}] $setup] \t]
    incr timed
  }
}
close $channel
puts "holds: $job, [llength $heads] trees, $timed paths timed"
puts "HOLDS done $job"
