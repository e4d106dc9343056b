# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
set start_time [clock seconds]

foreach name {XDB_ECO_SOURCE XDB_ECO_SETUP_MARGIN XDB_ECO_HOLD_MARGIN XDB_SDC} {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco: $name is not set"
  }
}
source $::env(XDB_ROOT)/flow/partition_branch.tcl
source $::env(XDB_ROOT)/flow/hold_repair.tcl
set report_only [env_var_equals XDB_ECO_REPORT_ONLY 1]
set hold_only [env_var_equals XDB_ECO_HOLD_ONLY 1]
set summary {}

# Load the routed database and the mode's constraints
# The ECO reads the route stage's database and writes only into its own folder, so every run starts
# from the same layout.
read_db $::env(XDB_ECO_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(XDB_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires once for every corner
proc extract_wires {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$name.spef
  }
}

# Report setup and hold slack by corner
# Returns the worst setup and hold slack over the corners, in ps.
proc report_slack {label} {
  upvar summary summary
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    lappend summary [format "eco: %s, corner %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $label [$scene name] $setup $hold]
    puts [lindex $summary end]
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  lappend summary [format "eco: %s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
    $label $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
  puts [lindex $summary end]
  return [list $setup $hold]
}

proc write_summary {name} {
  upvar summary summary
  set channel [open $::env(REPORTS_DIR)/$name w]
  puts $channel [join $summary \n]
  close $channel
}

# Report the slack of another mode alone and stop
# XDB_ECO_LABEL names the database in the report.
if {$report_only} {
  set label $::env(XDB_ECO_LABEL)
  set constraints [file rootname [file tail $::env(XDB_SDC)]]
  extract_wires eco_${constraints}_$label
  report_slack "$constraints on the $label database"
  write_summary eco_${constraints}_$label.txt
  exit
}

# Record each cell's master, place and signal connections
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Clock pins of the top's registers on the root clock, split into the early registers and the rest
proc register_clock_pins {{clock {}}} {
  if {$clock eq {}} {
    set clock $::env(XDB_ROOT_CLOCK)
  }
  set block [ord::get_db_block]
  set corner [[lindex [sta::scenes] 0] name]
  set early {}
  set others {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {(![string match SDF* $master] && ![string match DFF* $master]) || [string match spare_* [$inst getName]]} {
      continue
    }
    set listed 0
    foreach pattern [expr {[info exists ::env(XDB_EARLY_REGISTERS)] ? $::env(XDB_EARLY_REGISTERS) : {}}] {
      if {[string match $pattern [$inst getName]]} {
        set listed 1
        break
      }
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$listed} {
      lappend early $pin
    } elseif {[pin_arrival $pin $clock $corner] ne {}} {
      lappend others $pin
    }
  }
  list $early $others
}

# Align the top's tree with the partitions' on the extracted wires
# The tree stage aims the top's tree and the partitions' clock pins by the placement estimate, whose
# error moved the top's registers 9 ps against the partitions' on one build and 19 ps on the next, and
# the paths across the boundary and the flat timing lost as much. Each alignment names a clock, the
# prefix of the delay buffers that move the top's registers alone, the partitions' clock pin, the
# offset of the top's register mean from the mean of those pins and the corner. The buffers are swapped
# among the kit's buffers and delay cells until the top's mean comes nearest its offset.
proc align_measure {clock pin} {
  set block [ord::get_db_block]
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $pin] ne "NULL"} {
      lappend partition_pins [get_pins [$inst getName]/$pin]
    }
  }

  # Every eighth register stands for the tree, which the buffers move as one
  lassign [register_clock_pins $clock] early others
  set sample {}
  for {set index 0} {$index < [llength $others]} {incr index 8} {
    lappend sample [lindex $others $index]
  }
  list $partition_pins $sample
}

proc align_gap {clock pin offset corner} {
  lassign [align_measure $clock $pin] partition_pins sample
  if {![llength $partition_pins] || ![llength $sample]} {
    return 0.0
  }
  expr {[pins_mean $sample $clock $corner] - [pins_mean $partition_pins $clock $corner] - $offset}
}

proc align_trim {clock prefix pin offset corner} {
  set block [ord::get_db_block]
  lassign [align_measure $clock $pin] partition_pins sample
  set target [expr {[pins_mean $partition_pins $clock $corner] + $offset}]
  set before [pins_mean $sample $clock $corner]
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set best [$inst getMaster]
    set best_gap [expr {abs([pins_mean $sample $clock $corner] - $target)}]
    foreach master [lmap name $::env(XDB_ECO_ALIGN_CELLS) {[ord::get_db] findMaster $name}] {
      $inst swapMaster $master
      set gap [expr {abs([pins_mean $sample $clock $corner] - $target)}]
      if {$gap < $best_gap - 0.5} {
        set best $master
        set best_gap $gap
      }
    }
    $inst swapMaster $best
  }
  format "%s at %s: top registers at %.1f ps, then %.1f ps, against the partitions' %s pins plus %s ps, %.1f ps, over %d cells" \
    $clock $corner $before [pins_mean $sample $clock $corner] $pin $offset $target [llength $cells]
}

# Trim the read decision's early branch on the extracted wires
# The tree stage aims the early branch by the placement estimate, which can miss its extracted arrival
# by 20 ps or more, and the read decision across the block takes every ps of it. The early branch's
# own buffers are swapped among the kit's buffers for the best setup slack of the paths that the early
# registers launch, while their mean arrival at the slow corner stays within XDB_ECO_EARLY_LEAD of the
# top's register mean, which bounds the top's skew. Returns a line for the summary.
proc early_trim {lead} {
  set block [ord::get_db_block]
  set clock $::env(XDB_ROOT_CLOCK)
  set corner [[lindex [sta::scenes] 0] name]
  lassign [register_clock_pins] early others
  set reference [pins_mean $others $clock $corner]
  set floor [expr {$reference - $lead}]
  set before [pins_mean $early $clock $corner]
  set setup_before [early_setup $early]
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp {^early_clock_(delay[0-9]+|buffer)$} [$inst getName]]} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    # The buffer that drives the registers keeps a strong cell, for the clock pins' slew
    set names [expr {[$inst getName] eq "early_clock_buffer" ? $::env(XDB_ECO_EARLY_DRIVERS) : $::env(XDB_ECO_EARLY_CELLS)}]
    set best [$inst getMaster]
    set best_setup [early_setup $early]
    foreach master [lmap name $names {[ord::get_db] findMaster $name}] {
      $inst swapMaster $master
      set setup [early_setup $early]
      if {$setup > $best_setup + 0.5 && [pins_mean $early $clock $corner] >= $floor} {
        set best $master
        set best_setup $setup
      }
    }
    $inst swapMaster $best
  }
  format "early registers' paths %.1f ps, then %.1f ps; their mean arrival %.1f ps, then %.1f ps, against the top's mean of %.1f ps (least %.1f ps), over %d branch cells" \
    $setup_before [early_setup $early] $before [pins_mean $early $clock $corner] $reference $floor [llength $cells]
}

# Worst setup slack of the paths that start at the given clock pins, in ps
proc early_setup {pins} {
  set path [lindex [find_timing_paths -path_delay max -from $pins] 0]
  expr {$path eq "" ? 1e6 : [get_property $path slack]}
}

proc pins_mean {pins clock corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [pin_arrival $pin $clock $corner]
    if {$time ne {}} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

# Time the routed layout against the margins
set setup_margin $::env(XDB_ECO_SETUP_MARGIN)
set hold_margin $::env(XDB_ECO_HOLD_MARGIN)
extract_wires eco_before
lassign [report_slack "before the ECO"] setup_before hold_before
set repair_setup [expr {!$hold_only && $setup_before < $setup_margin}]
# Endpoints of input ports must meet the margin plus the ports' extra, if one is set
set repair_hold [expr {$hold_before < $hold_margin + [port_hold_extra]}]

# Measure the alignments of the clocks that this mode defines
set aligns {}
set repair_align 0
foreach entry [expr {[info exists ::env(XDB_ECO_ALIGNS)] ? $::env(XDB_ECO_ALIGNS) : {}}] {
  lassign [split $entry :] clock prefix pin offset corner
  if {![llength [get_clocks -quiet $clock]]} {
    continue
  }

  # Count an offset that names a published figure from the partition's insertion
  # An offset such as slice_core_latency+6.3 puts the top's registers that far after the partitions'
  # own registers, whatever tree the partition was built with.
  if {[regexp {^([a-z_]+)([+-][0-9.]+)$} $offset -> published extra]} {
    if {![file exists $::env(XDB_SLICE_LATENCY)]} {
      error "eco: $::env(XDB_SLICE_LATENCY) is missing, so the $clock offset $offset cannot be counted"
    }
    source $::env(XDB_SLICE_LATENCY)
    if {![info exists $published]} {
      error "eco: the partition's views publish no $published"
    }
    set offset [expr {[set $published] + $extra}]
    puts [format "eco: %s offset %.1f ps, the published %s %.1f ps %s ps" $clock $offset $published \
      [set $published] $extra]
  }
  lappend aligns [list $clock $prefix $pin $offset $corner]
  set gap [align_gap $clock $pin $offset $corner]
  lappend summary [format "eco: %s at %s: top registers %.1f ps from their offset to the partitions' %s pins" $clock \
    $corner $gap $pin]
  puts [lindex $summary end]
  if {abs($gap) > 3} {
    set repair_align 1
  }
}

set changes {}
set drc_count 0
if {!$repair_setup && !$repair_hold && !$repair_align} {
  lappend summary [format "eco: setup slack %.1f ps and hold slack %.1f ps meet the margins of %s and %s ps, nothing changed" \
    $setup_before $hold_before [expr {$hold_only ? "none" : $setup_margin}] $hold_margin]
  puts [lindex $summary end]
} else {
  # Open an incremental route without the fillers
  remove_fillers
  set before [cell_states $block]
  global_route -start_incremental

  # Align the top's tree with the partitions', then trim the early branch
  foreach align $aligns {
    lappend summary "eco: [align_trim {*}$align]"
    puts [lindex $summary end]
  }
  if {!$hold_only && [info exists ::env(XDB_ECO_EARLY_LEAD)]} {
    lappend summary "eco: [early_trim $::env(XDB_ECO_EARLY_LEAD)]"
    puts [lindex $summary end]
  }

  # Size and buffer the setup paths under the margin
  # The scan flops are freed for sizing here. The dont-use list bars them so that no repair adds one,
  # but a register resized in place keeps its scan pins, and the late paths at the top start at
  # registers whose logic is already low-threshold. XDB_ECO_REPAIR_ARGS can keep the repair from
  # moving cells that it does not change.
  set repair_args [list -verbose {*}[env_var_or_empty XDB_ECO_REPAIR_ARGS]]
  if {!$hold_only && [sta::worst_slack -max] < $setup_margin} {
    set registers [get_lib_cells */SDF*]
    unset_dont_use $registers
    repair_timing -setup -setup_margin $setup_margin {*}$repair_args
    set_dont_use $registers
  }

  # Delay the endpoints under the hold margin, each at its own pin
  # The shift session cannot see the functional mode's setup, so it takes the functional session's
  # setup slack at each endpoint as the most delay that a cell there may add. On one partition the
  # shift session's cells at the Gray pointer outputs took 56 ps from their functional bound.
  if {[sta::worst_slack -min] < $hold_margin + [port_hold_extra]} {
    set functional [dict create]
    set ends_file $::env(REPORTS_DIR)/eco_setup_ends.tsv
    if {$hold_only && [file exists $ends_file]} {
      set channel [open $ends_file]
      foreach line [split [string trim [read $channel]] \n] {
        dict set functional {*}[split $line \t]
      }
      close $channel
    }
    set hold_report [repair_hold_ends $hold_margin [expr {$hold_only ? -1e6 : $setup_margin}] eco_hold $functional]
    lappend summary "eco: $hold_report"
    puts [lindex $summary end]
  }

  # Legalize new and resized cells around the others
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Collect the nets whose pins were added, removed, resized, moved or reconnected
  set after [cell_states $block]
  set touched [dict create]
  set counts [dict create added 0 resized 0 moved 0 reconnected 0 removed 0]
  dict for {name state} $after {
    lassign $state master location orient pins
    if {![dict exists $before $name]} {
      set change "added $name $master"
    } elseif {$state == [dict get $before $name]} {
      continue
    } else {
      lassign [dict get $before $name] old_master old_location old_orient old_pins
      if {$master != $old_master} {
        set change "resized $name $old_master $master"
      } elseif {$location != $old_location || $orient != $old_orient} {
        set change "moved $name $master"
      } else {
        set change "reconnected $name $master"
      }
      foreach {pin net} $old_pins {
        dict set touched $net 1
      }
    }
    dict incr counts [lindex $change 0]
    lappend changes $change
    foreach {pin net} $pins {
      dict set touched $net 1
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      lappend changes "removed $name [lindex $state 0]"
      foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }

  # Take the old wires off those nets
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  lappend summary [format "eco: %d cells added, %d resized, %d moved, %d reconnected, %d removed, %d of %d touched nets unwired" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts reconnected] \
    [dict get $counts removed] $rewired [dict size $touched]]
  puts [lindex $summary end]

  # Route the touched nets
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
  file delete $drc_report
  set route_args [list -output_drc $drc_report -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1

  # Unwire the pins that the router finds no way into and route once more
  # A detailed route after an ECO can stop on pins of nets that the ECO never touched (DRT-1231).
  # Their old wires block the access, and the route goes through once those are taken off too.
  if {[catch {detailed_route {*}$route_args} message]} {
    set blocked 0
    foreach {match pin} [regexp -all -inline {access point for ([^ .]+(?:\.[^ .]+)*)} $message] {
      set parts [split $pin /]
      set inst [$block findInst [join [lrange $parts 0 end-1] /]]
      set iterm [expr {$inst == "NULL" ? "NULL" : [$inst findITerm [lindex $parts end]]}]
      if {$iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] getWire] != "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr blocked
      }
    }
    if {$blocked == 0} {
      error "eco: detailed routing failed: $message"
    }
    puts "eco: $blocked nets without pin access unwired, routing again"
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }

  # Count the violations that the router left
  # The report holds one entry for each violation and is empty when none is left.
  if {![file exists $drc_report]} {
    error "eco: the router wrote no violation report"
  }
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set drc_count [regexp -all -line {^\s*violation type} $text]
  if {$drc_count == 0 && [string trim $text] != ""} {
    error "eco: $drc_report holds entries that are not understood"
  }
  lappend summary "eco: $drc_count routing violations after detailed routing"
  puts [lindex $summary end]

  # Fill the rows again and join the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_wires eco_after
  report_slack "after the ECO"
}

# List the functional setup slack of the endpoints within 200 ps, for the shift session
if {!$hold_only} {
  set channel [open $::env(REPORTS_DIR)/eco_setup_ends.tsv w]
  foreach path [find_timing_paths -path_delay max -slack_max 200 -group_path_count 100000 -endpoint_path_count 1] {
    puts $channel "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
  }
  close $channel
}

# Write the ECO's own database
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set channel [open $::env(REPORTS_DIR)/[expr {$hold_only ? "eco_changes_hold.txt" : "eco_changes.txt"}] w]
puts -nonewline $channel [join [lmap change $changes {string cat $change \n}] ""]
close $channel
lappend summary "changed cells: [llength $changes]"
lappend summary [format "run time: %d s" [expr {[clock seconds] - $start_time}]]
write_summary [expr {$hold_only ? "eco_summary_hold.txt" : "eco_summary.txt"}]
puts "eco: [llength $changes] cells changed, database in $::env(RESULTS_DIR)"

if {$drc_count > 0} {
  error "eco: $drc_count routing violations left"
}
