# Clock tree arrivals

set out $::env(XDB_CLOCK_OUT)
set level $::env(XDB_CLOCK_LEVEL)
set mode $::env(XDB_CLOCK_MODE)
set corner $::env(XDB_CLOCK_CORNER)

# Read one corner
foreach lef $::env(XDB_CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(XDB_CLOCK_LIBS) {
  read_liberty $lib
}

# Link the level
foreach netlist $::env(XDB_CLOCK_NETLISTS) {
  read_verilog $netlist
}
if {$level eq "flat"} {
  link_design -hier $::env(XDB_CLOCK_TOP)
} else {
  link_design $::env(XDB_CLOCK_TOP)
}
puts "clocks: $level $mode $corner, [llength [get_cells -hierarchical *]] instances linked"

# Annotate the wires
foreach entry $::env(XDB_CLOCK_SPEF) {
  lassign [split $entry =] instance file
  if {$instance eq ""} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}
report_parasitic_annotation
report_parasitic_annotation -report_unannotated > $out/unannotated.rpt

# List each driver left out with its master and its loads
# A net that crosses a partition pin is one flat net with a piece in each file, so its loads are counted
# over the flat design and not over the hierarchical net, which ends at the pin.
set channel [open $out/unannotated.rpt]
set lines [split [read $channel] \n]
close $channel
set table [open $out/unannotated.tsv w]
set kind none
foreach line $lines {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partial]} {
    set kind [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts $table "$kind\t$name\tunknown\t-1"
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set loads 0
  foreach object [get_fanout -from $pin -pin_levels 1] {
    if {[string first / [get_full_name $object]] < 0 || [get_property $object direction] eq "input"} {
      incr loads
    }
  }
  puts $table "$kind\t[get_full_name $pin]\t$master\t$loads"
}
close $table

# Read the constraints with every clock propagated
# The port budgets are left at the clock edge. No clock arrival depends on them, and the search for the
# mean arrival that they would start only adds time.
set ::clock_tree_built 0
read_sdc $::env(XDB_CLOCK_SDC)
foreach fragment $::env(XDB_CLOCK_CASES) {
  puts "clocks: reading $fragment"
  source $fragment
}
set_propagated_clock [all_clocks]

# Write the rising arrival at every clock pin of an edge-triggered cell
set channel [open $out/arrivals.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set rise "[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
    puts $channel "sink\t$name\t[get_full_name $pin]\t$master\t$rise"
  }
}

# Write the arrival at each partition clock pin
# At the top the pin belongs to the timing view. Read flat, the pin is hierarchical and has no arrival
# of its own, so the first cell input behind it stands for it.
foreach k {0 1 2 3} {
  set partition [get_cells -quiet u_slice_$k]
  if {[llength $partition] != 1} {
    continue
  }
  foreach port {core_clk rx_clk ring_clk scan_clk} {
    if {$level eq "flat"} {
      set loads [get_pins -quiet -of_objects [get_nets u_slice_$k/$port] -filter "direction == input"]
    } else {
      set loads [get_pins u_slice_$k/$port]
    }
    foreach load $loads {
      set early [get_property $load arrival_min_rise]
      set late [get_property $load arrival_max_rise]
      set slew [get_property $load slew_max_rise]
      puts $channel "partition_pin\tu_slice_$k\t$port\t[get_full_name $load]\t$early\t$late\t$slew"
    }
  }
}

# Write each SRAM with the registers that feed it and take its outputs
if {$mode eq "func"} {
  foreach ram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    set name [get_full_name $ram]
    set clock_pin [get_pins -of_objects $ram -filter "lib_pin_name == clk"]
    set arrival "[get_property $clock_pin arrival_min_rise]\t[get_property $clock_pin arrival_max_rise]"
    puts $channel "sram\t$name\t[get_full_name $clock_pin]\t$arrival"
    set inputs [get_pins -of_objects $ram -filter "direction == input && lib_pin_name != clk"]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        puts $channel "sram_feed\t$name\t[get_full_name $start]"
      }
    }
    set outputs [get_pins -of_objects $ram -filter "direction == output"]
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      puts $channel "sram_load\t$name\t[get_full_name $end]"
    }
  }
}
close $channel
puts "CLOCKS done $level $mode $corner"
