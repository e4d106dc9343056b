# Clock tree arrivals

set out $::env(XDB_CLOCK_OUT)
set level $::env(XDB_CLOCK_LEVEL)
set mode $::env(XDB_CLOCK_MODE)
set corner $::env(XDB_CLOCK_CORNER)

# Read one corner
foreach lib $::env(XDB_CLOCK_LIBS) {
  read_liberty $lib
}

# Link the level
foreach netlist $::env(XDB_CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(XDB_CLOCK_TOP)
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

# Read the constraints with every clock propagated
# The port budgets are left at the clock edge. No clock arrival depends on them, and the search for the
# mean arrival that they would start doubles the time of a flat session.
set ::clock_tree_built 0
read_sdc $::env(XDB_CLOCK_SDC)
foreach fragment $::env(XDB_CLOCK_CASES) {
  puts "clocks: reading $fragment"
  source $fragment
}
set_propagated_clock [all_clocks]

# Write the arrival at every clock pin of an edge-triggered cell
# The falling arrivals go along with the rising ones. In the shift mode the timer carries only the falling
# edge of scan_clk through a clock gate whose test enable is held at 1, so the script falls back on them.
set channel [open $out/arrivals.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $channel "clock\t$name\t[get_property $clock period]\t[sta::time_sta_ui [lindex [$clock waveform] 1]]"
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set rise "[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
    set fall "[get_property $pin arrival_min_fall]\t[get_property $pin arrival_max_fall]"
    puts $channel "sink\t$name\t[get_full_name $pin]\t$master\t$rise\t$fall"
  }
}

# Write the arrival at each partition clock pin
# In the top the pin belongs to the timing view. Read flat, the pin is hierarchical and has no arrival
# of its own, so the first cell input behind it stands for it.
set partitions [get_cells -quiet -filter "ref_name == xdb_slice" *]
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach port {core_clk rx_clk ring_clk scan_clk} {
    set pin [get_pins $instance/$port]
    if {[get_property $partition is_hierarchical]} {
      set loads [get_pins -quiet -of_objects [get_nets $instance/$port] -filter "direction == input"]
    } else {
      set loads [list $pin]
    }
    foreach load $loads {
      set early [get_property $load arrival_min_rise]
      set late [get_property $load arrival_max_rise]
      set slew [get_property $load slew_max_rise]
      puts $channel "partition_pin\t$instance\t$port\t[get_full_name $load]\t$early\t$late\t$slew"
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
