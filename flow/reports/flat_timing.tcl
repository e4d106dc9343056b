# Flat timing across the hierarchy

set out $::env(XDB_FLAT_OUT)
set mode $::env(XDB_FLAT_MODE)
set corner $::env(XDB_FLAT_CORNER)

# Read one corner
foreach lef $::env(XDB_FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(XDB_FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the partition's netlist
foreach netlist $::env(XDB_FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier alvar_xdb
puts "flat: [llength [get_cells -hierarchical *]] instances linked"

# Annotate the wires of both levels
foreach entry $::env(XDB_FLAT_SPEF) {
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

# Read the constraints with the tree built
# The top's constraints bound each Gray pointer bit by 200 ps plus the partition view's rx_clk insertion.
# Flat timing starts the bit at its own register, so the insertion is left out (XDB_SLICE_LATENCY names
# no file).
set ::clock_tree_built 1
read_sdc $::env(XDB_FLAT_SDC)
set_propagated_clock [all_clocks]

# Carry the partition's own crossings into the flat clocks
# The partition's constraints bound its rx_clk, core_clk and ring_clk crossings by one core period and
# take hold off them. Flat, its rx_clk is the top's rx_clk_N and the top's constraints say nothing of
# these paths, so the same exceptions are set here or the timer would treat the clocks as related.
if {$mode eq "func"} {
  foreach k {0 1 2 3} {
    foreach {from to} [list rx_clk_$k core_clk core_clk rx_clk_$k ring_clk rx_clk_$k rx_clk_$k ring_clk] {
      set_max_delay -ignore_clock_latency 1000 -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# Give each raw reset into a partition the shares of both levels
# The top's constraints bound a raw reset by half a period of its domain up to the partition pin, and the
# partition's own give it the other half from there. Flat, a reset into a partition crosses both levels,
# so its bound is the whole period.
if {$mode eq "func"} {
  foreach k {0 1 2 3} {
    set period [get_property [get_clocks rx_clk_$k] period]
    set_max_delay -ignore_clock_latency $period -from [get_ports rx_rst_n_$k] -through [get_pins u_slice_$k/rx_rst_n]
  }
  foreach {port clock} {core_rst_n core_clk ring_rst_n ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set_max_delay -ignore_clock_latency $period -from [get_ports $port] -through [get_pins u_slice_*/$port]
  }
}

# Report worst slack and total negative slack
foreach {delay word} {max setup min hold} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 2]
  regexp {(-?[0-9.]+)} $text -> slack
  with_output_to_variable text [list report_tns -$delay -digits 2]
  regexp {(-?[0-9.]+)} $text -> tns
  puts "FLAT slack $word $slack $tns"
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
    -fields {slew cap input_pins fanout} > $out/worst_$word.rpt
}

# Report the worst paths through a partition boundary
# Only the pins of the partition instances themselves are taken, since a pattern such as u_slice_*/*
# also matches every cell pin inside them in a hierarchical link.
set boundary [get_pins -of_objects [get_cells {u_slice_0 u_slice_1 u_slice_2 u_slice_3}]]
puts "flat: [llength $boundary] partition pins"
foreach {delay word} {max setup min hold} {
  report_checks -through $boundary -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 -format json > $out/boundary_$word.json
  report_checks -through $boundary -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 -fields {input_pins fanout} > $out/boundary_$word.rpt
}

# Measure core_clk insertion at every register of both levels
# Macros and clock gates are no sinks of the tree. Each sink is taken midway between its early and
# late arrival, as the sign-off clock checks take it.
if {$mode eq "func"} {
  set channel [open $out/core_clk_sinks.tsv w]
  set head "(core_clk ^) r "
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      puts $channel "[get_full_name $pin]\t$early\t$late"
    }
  }
  close $channel
}
puts "FLAT done $mode $corner"
