# Shift mode hold repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Load the tree with the shift constraints alone
# Functional constraints hold the scan inputs still, so the paths from scan_in to the first cell of
# each chain are timed only here. A session of its own keeps the two modes apart.
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(XDB_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Drive scan_clk from buffers of its own
# In the functional mode scan_clk is held still, so the tree builder leaves it as one net from a port
# buffer to both root muxes and the four partitions. With a slew of 300 to 670 ps on that net the muxes
# passed scan_clk 218 and 374 ps late, and the top's registers shifted about 300 ps after the
# partitions' registers. The port buffer is made strong, each root mux gets a buffer beside it, and
# the partitions hang on a branch that brings scan_clk to each partition when core_clk reaches it in
# the functional mode.
if {[info exists ::env(XDB_BRANCH_CELL)]} {
  source $::env(XDB_ROOT)/flow/partition_branch.tcl

  # Mean scan_clk arrival over the top's own registers
  proc top_scan_mean {corner} {
    set times {}
    dict for {pin time} [dict get [::clock_arrival::sinks scan_clk] $corner] {
      set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      if {$master ne "xdb_slice" && ![string match fakeram* $master]} {
        lappend times $time
      }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
  }

  set block [ord::get_db_block]
  set corner [[lindex [sta::scenes] 0] name]

  # Strengthen the port buffer
  set scan_net [[$block findBTerm scan_clk] getNet]
  set port_place {}
  foreach iterm [$scan_net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $::env(XDB_BRANCH_CELL)]
      set scan_net [[[$iterm getInst] findITerm Y] getNet]
      set port_place [pin_place $iterm]
    }
  }

  # Sort the loads into root muxes and partitions
  set root_pins [dict create]
  set root_places [dict create]
  set partition_iterms {}
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] == "xdb_slice"} {
      lappend partition_iterms $iterm
    } else {
      dict lappend root_pins [$inst getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      dict set root_places [$inst getName] [pin_place $iterm]
    }
  }

  # Split the partitions off beside the port, then buffer each root mux beside it
  if {[llength $partition_iterms]} {
    partition_trunk $partition_iterms $port_place scan
  }
  dict for {inst pins} $root_pins {
    insert_buffer -buffer_cell $::env(XDB_BRANCH_CELL) -load_pins $pins -location [dict get $root_places $inst] \
      -buffer_name scan_root -net_name scan_root
  }

  # Delay each partition pin to the arrival on its core_clk pin
  estimate_parasitics -placement
  set entries [lmap iterm $partition_iterms {
    list $iterm [pin_arrival [get_pins [[$iterm getInst] getName]/core_clk] scan_clk $corner]
  }]
  foreach line [partition_delays $entries scan_clk $corner scan] {
    puts "shift: $line"
  }
  # Delay the root muxes' scan_clk until the top's registers meet the partitions' mean
  # The tester drives and samples the block's ports against the mean scan_clk arrival over both levels.
  # The partitions' registers shift about 80 ps after the top's, so the top's outputs missed hold in
  # flat timing against that mean while the top alone, whose mean leaves them out, passed. The level
  # gives an offset for the estimate of its own tree, which runs later than extraction.
  set slice_scan_latency 0.0
  if {[file exists $::env(XDB_SLICE_LATENCY)]} {
    source $::env(XDB_SLICE_LATENCY)
  }
  if {[llength $partition_iterms] && $slice_scan_latency <= 0} {
    error "shift: no scan_clk insertion published in $::env(XDB_SLICE_LATENCY)"
  }
  if {[llength $partition_iterms]} {
    set partition_mean 0.0
    foreach iterm $partition_iterms {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set partition_mean [expr {$partition_mean + [pin_arrival $pin scan_clk $corner] + $slice_scan_latency}]
    }
    set partition_mean [expr {$partition_mean / [llength $partition_iterms]}]
    set target [expr {$partition_mean + $::env(XDB_SHIFT_TOP_OFFSET)}]
    # Only the core_clk tree's mux takes the delay, since it holds nearly all of the top's registers and
    # the ring tree already shifts later.
    set core_net [[$block findBTerm $::env(XDB_ROOT_CLOCK)] getNet]
    set core_near {}
    foreach iterm [$core_net getITerms] {
      lappend core_near [$iterm getInst]
      set output [[$iterm getInst] findITerm Y]
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        foreach load [[$output getNet] getITerms] {
          lappend core_near [$load getInst]
        }
      }
    }
    set core_near [lmap inst $core_near {$inst getName}]
    set added 0
    dict for {inst pins} $root_pins {
      if {$inst ni $core_near} {
        continue
      }
      lassign [add_delays $pins [dict get $root_places $inst] [list top_scan_mean $corner] $target scan_root_delay] \
        top_mean added
    }
    puts [format "shift: top registers at a mean of %.1f ps after %d delay buffers, partitions' registers %.1f ps" \
      $top_mean $added $partition_mean]
  }
  dict for {inst pins} $root_pins {
    puts [format "shift: root mux %s at %.1f ps" $inst [pin_arrival [lindex $pins 0] scan_clk $corner]]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Balance the level's own trees in shift
# scan_clk passes a root mux at the head of each tree, and the longest tree sets when most registers
# shift. The tester drives and samples the ports against the mean over all of them, so the registers of
# the shorter trees launched outputs before that mean and missed hold in flat timing. Each shorter
# tree's mux takes delay buffers on its scan_clk input until its registers meet the longest tree's mean.
if {[info exists ::env(XDB_SHIFT_BALANCE)]} {
  source $::env(XDB_ROOT)/flow/partition_branch.tcl
  set block [ord::get_db_block]
  set corner [[lindex [sta::scenes] 0] name]

  # Find the root muxes behind the scan_clk port and its buffers
  set muxes [dict create]
  set queue [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        dict lappend muxes [$inst getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }

  # Sort the registers by the mux at the head of their tree
  proc tree_head {net muxes heads} {
    upvar $heads found
    set path {}
    set head {}
    while {$net != "NULL"} {
      if {[dict exists $found [$net getName]]} {
        set head [dict get $found [$net getName]]
        break
      }
      lappend path [$net getName]
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver == {} || [dict exists $muxes [$driver getName]]} {
        set head [expr {$driver == {} ? {} : [$driver getName]}]
        break
      }
      set next NULL
      foreach name {A CLK} {
        set input [$driver findITerm $name]
        if {$input != "NULL" && [$input getNet] != "NULL"} {
          set next [$input getNet]
          break
        }
      }
      set net $next
      set head {}
    }
    foreach name $path {
      dict set found $name $head
    }
    return $head
  }

  proc tree_means {muxes corner} {
    set block [ord::get_db_block]
    set heads [dict create]
    set sums [dict create]
    dict for {pin time} [dict get [::clock_arrival::sinks scan_clk] $corner] {
      set head [tree_head [[$block findITerm [get_full_name $pin]] getNet] $muxes heads]
      if {$head != {}} {
        dict lappend sums $head $time
      }
    }
    dict map {head times} $sums {
      expr {[tcl::mathop::+ {*}$times] / [llength $times]}
    }
  }

  set means [tree_means $muxes $corner]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set step 25.0
  dict for {mux pins} $muxes {
    if {![dict exists $means $mux]} {
      continue
    }
    set added 0
    set place [pin_place [$block findITerm [get_full_name [lindex $pins 0]]]]
    while {$target - [dict get $means $mux] > $step / 2 && $added < 8} {
      set before [dict get $means $mux]
      insert_buffer -buffer_cell $::env(XDB_CLOCK_DELAY_CELL) -load_pins $pins -location $place \
        -buffer_name scan_tree_delay -net_name scan_tree_delay
      incr added
      estimate_parasitics -placement
      set means [tree_means $muxes $corner]
      set step [expr {max(5.0, [dict get $means $mux] - $before)}]
    }
    puts [format "shift: tree behind %s at a mean of %.1f ps after %d delay buffers, longest tree %.1f ps" \
      $mux [dict get $means $mux] $added $target]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Leave the functional inputs to the functional repair
# In shift the tester drives every input against the mean arrival of scan_clk over all trees. Padding
# the inputs whose registers lie on later trees took about 3,000 buffers at the top, all of them on
# functional input paths, so only scan_in, the ring inputs and the chains themselves are repaired here.
# The ring inputs have 2.5 ns in the functional mode, so their delay costs nothing there.
set functional_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {![string match scan_in* $name] && ![string match *clk* $name] && ![string match ring_in* $name]} {
    lappend functional_inputs $port
  }
}
set_false_path -hold -from $functional_inputs

# Repair hold with the kit's delay cells freed
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set hold_cells [get_lib_cells [lmap name $::env(XDB_HOLD_CELLS) {string cat */ $name}]]
unset_dont_use $hold_cells

# Delay the scan inputs of the cells that miss hold
# The tester drives scan_in against the mean arrival of scan_clk, so the first cell of a chain on the
# ring tree or behind a gate sees the input change up to 110 ps early. Repair strung 530 buffers for
# one such end of one build, so each scan input and each partition's scan_in pin that misses gets
# delay cells right at the pin instead.
set margin $::env(HOLD_SLACK_MARGIN)
set entry_cell [lindex $::env(XDB_HOLD_CELLS) end]
set entries 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm == "NULL" || !([string match */SI $name] || [string match */scan_in* $name])} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set place [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  set slack [get_property $path slack]
  set added 0
  while {$slack < $margin && $added < 12} {
    insert_buffer -buffer_cell $entry_cell -load_pins $pin -location $place \
      -buffer_name scan_entry_delay -net_name scan_entry_delay
    incr added
    incr entries
    estimate_parasitics -placement
    set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
  }
  puts [format "shift: %s after %d delay cells, hold slack %.1f ps" $name $added $slack]
}

# Repair the rest only where it misses
# Every buffer on a functional path in shift also lengthens that path in the functional mode.
source $::env(XDB_ROOT)/flow/hold_repair.tcl
puts "shift: [repair_hold_ends 0 -1e6 shift_hold]"
detailed_placement
check_placement
estimate_parasitics -placement

# Save the tree stage again with the shift buffers in it
set added [expr {[llength [$block getInsts]] - $before}]
set summary [format "shift: %d hold buffers, %d of them at chain inputs, worst hold slack %.1f ps" $added $entries \
  [sta::worst_slack -min]]
puts $summary
set channel [open $::env(REPORTS_DIR)/clock_summary.txt a]
puts $channel $summary
close $channel
write_db $::env(RESULTS_DIR)/4_cts.odb
