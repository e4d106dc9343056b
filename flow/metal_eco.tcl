# Metal-only ECO on the routed base

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {XDB_METAL_SOURCE XDB_METAL_PLAN XDB_SDC} {
  if {![env_var_exists_and_non_empty $name]} {
    error "metal eco: $name is not set"
  }
}

# Load the base and the plan
read_db $::env(XDB_METAL_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(XDB_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(XDB_METAL_PLAN)

# Record every cell's master, place and orientation
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set before [cell_places $block]

# Find an instance or a net by its netlist name, which the database may hold with escaped brackets
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Find a net by name, or make it
proc eco_net {block name} {
  set net [find_net $block $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Move a pin onto another net and note both nets
proc move_pin {block iterm net touched_name} {
  upvar $touched_name touched
  set old [$iterm getNet]
  if {$old != "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Worst setup and hold through the pins of a set of nets, in ps
proc worst_through {names} {
  set pins {}
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net]
    }
  }
  set worst [dict create max 1e9 min 1e9]
  if {$pins eq ""} {
    return $worst
  }
  foreach delay {max min} {
    foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      dict set worst $delay [expr {min([dict get $worst $delay], [$path_end slack] * 1e12)}]
    }
  }
  return $worst
}

# Time the existing nets that the patch reads or leaves, on the base's extracted wires
# A patch gate adds a load and wire to every existing net that it reads, so paths of the base that
# only pass these nets can lose slack although no new net lies on them.
set read_nets {}
foreach gate $eco_gates {
  foreach {pin name} [lindex $gate 2] {
    if {[lsearch -exact $read_nets $name] < 0 && [find_net $block $name] != "NULL"} {
      lappend read_nets $name
    }
  }
}
foreach move $eco_moves {
  if {[lsearch -exact $read_nets [lindex $move 2]] < 0} {
    lappend read_nets [lindex $move 2]
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/metal_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/metal_before.spef
}
set read_before [worst_through $read_nets]
puts [format "metal eco: through the %d existing nets that the patch reads, before it: setup %.1f ps, hold %.1f ps" \
  [llength $read_nets] [dict get $read_before max] [dict get $read_before min]]

global_route -start_incremental
set touched [dict create]

# Connect each used spare in place of its tie
foreach gate $eco_gates {
  lassign $gate spare master inputs output
  set inst [find_inst $block $spare]
  if {$inst == "NULL"} {
    error "metal eco: no spare $spare"
  }
  if {[[$inst getMaster] getName] != $master} {
    error "metal eco: $spare is [[$inst getMaster] getName], the plan wants $master"
  }
  # A spare and its tie net are kept from every repair, so the hold comes off while it is rewired
  $inst setDoNotTouch 0
  foreach {pin name} $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old == "NULL" || ![string match spare_* [$old getName]]} {
      error "metal eco: $spare/$pin is not on a spare tie net"
    }
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    move_pin $block $iterm [eco_net $block $name] touched
    $old setDoNotTouch $kept
  }
  set iterm [$inst findITerm Y]
  if {[$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
    error "metal eco: the output of $spare already drives a load"
  }
  move_pin $block $iterm [eco_net $block $output] touched
  $inst setDoNotTouch 1
}

# Move the loads that take the new functions
foreach move $eco_moves {
  lassign $move instance pin from to
  set inst [find_inst $block $instance]
  if {$inst == "NULL"} {
    error "metal eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] == "NULL" || [$iterm getNet] != [find_net $block $from]} {
    error "metal eco: $instance/$pin is not on $from"
  }
  move_pin $block $iterm [eco_net $block $to] touched
}

# Remove nets left without pins, and the wires of every touched net
set rewired 0
set removed 0
foreach name [dict keys $touched] {
  set net [find_net $block $name]
  if {$net == "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "metal eco: [llength $eco_gates] spare cells used, [llength $eco_moves] pins moved, $rewired nets unwired, $removed emptied nets removed"

# Route the touched nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt
set drc_report $::env(REPORTS_DIR)/metal_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "metal eco: the design has unrouted nets"
}

# Count the violations that the router left
# The report holds one entry for each violation and is empty when none is left.
if {![file exists $drc_report]} {
  error "metal eco: the router wrote no violation report"
}
set channel [open $drc_report]
set text [read $channel]
close $channel
set drc_count [regexp -all -line {^\s*violation type} $text]
if {$drc_count == 0 && [string trim $text] != ""} {
  error "metal eco: $drc_report holds entries that are not understood"
}
puts "metal eco: $drc_count routing violations after detailed routing"

# Time the changed paths on the extracted wires at both corners
# Every path through a moved pin or a used spare's output must keep its setup and hold, since the ECO
# has no timing repair but rewiring. XDB_METAL_SLACK_MARGIN (ps) covers the difference between this
# timer and sign-off's.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/metal.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/metal.spef
}
# The new nets join every used spare's output and every moved pin
# Each ECO names its new nets with a prefix of its own, so that a later one times only its own.
set prefix eco_net_
if {[env_var_exists_and_non_empty XDB_METAL_NETS]} {
  set prefix $::env(XDB_METAL_NETS)
}
set pins [get_pins -of_objects [get_nets ${prefix}*]]
set margin [expr {[info exists ::env(XDB_METAL_SLACK_MARGIN)] ? $::env(XDB_METAL_SLACK_MARGIN) : 0}]
set channel [open $::env(REPORTS_DIR)/metal_paths.rpt w]
set worst [dict create max 1e9 min 1e9]
foreach delay {max min} {
  foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < [dict get $worst $delay]} {
      dict set worst $delay $slack
    }
    puts $channel [format "%s %.1f ps %s" $delay $slack [get_full_name [$path_end pin]]]
  }
}
close $channel
set setup [dict get $worst max]
set hold [dict get $worst min]
puts [format "metal eco: through the changed pins, worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
report_checks -through $pins -path_delay min_max -format full_clock_expanded -fields {slew cap} \
  > $::env(REPORTS_DIR)/metal_worst_paths.rpt
if {$setup < $margin || $hold < $margin} {
  error "metal eco: a changed path misses the margin of $margin ps"
}

# The existing nets that the patch reads may lose no more than XDB_METAL_LOSS_LIMIT (ps) of their worst
# setup or hold, unless they keep XDB_METAL_SAFE_SLACK (ps)
set read_after [worst_through $read_nets]
puts [format "metal eco: through the existing nets that the patch reads, after it: setup %.1f ps, hold %.1f ps" \
  [dict get $read_after max] [dict get $read_after min]]
set loss_limit [expr {[info exists ::env(XDB_METAL_LOSS_LIMIT)] ? $::env(XDB_METAL_LOSS_LIMIT) : 2}]
set safe_slack [expr {[info exists ::env(XDB_METAL_SAFE_SLACK)] ? $::env(XDB_METAL_SAFE_SLACK) : 30}]
foreach delay {max min} {
  set was [dict get $read_before $delay]
  set now [dict get $read_after $delay]
  if {$now < $safe_slack && $now < $was - $loss_limit} {
    error [format "metal eco: a path through a net that the patch reads lost %.1f ps (%s, %.1f to %.1f ps)" \
      [expr {$was - $now}] $delay $was $now]
  }
}

# Check that no cell was added, removed, resized or moved
set after [cell_places $block]
set changed {}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] != $state} {
    lappend changed $name
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "metal eco: cells changed: [lrange $changed 0 9]"
}

# Write the ECO's database and a summary
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set channel [open $::env(REPORTS_DIR)/metal_summary.txt w]
puts $channel "spare cells used: [llength $eco_gates]"
puts $channel "pins moved: [llength $eco_moves]"
puts $channel "nets rerouted: $rewired"
puts $channel "routing violations: $drc_count"
puts $channel [format "worst setup slack through the changed pins: %.1f ps" $setup]
puts $channel [format "worst hold slack through the changed pins: %.1f ps" $hold]
puts $channel [format "worst setup slack through the existing nets that the patch reads: %.1f ps before, %.1f ps after" \
  [dict get $read_before max] [dict get $read_after max]]
puts $channel [format "worst hold slack through the existing nets that the patch reads: %.1f ps before, %.1f ps after" \
  [dict get $read_before min] [dict get $read_after min]]
puts $channel "cells added, removed, resized or moved: 0"
close $channel

# List the spares used and the nets touched
set channel [open $::env(REPORTS_DIR)/metal_touched.txt w]
foreach gate $eco_gates {
  puts $channel "spare [lindex $gate 0] [lindex $gate 1]"
}
foreach move $eco_moves {
  puts $channel "moved [lindex $move 0]/[lindex $move 1] from [lindex $move 2] to [lindex $move 3]"
}
foreach name [lsort [dict keys $touched]] {
  puts $channel "net $name"
}
close $channel
