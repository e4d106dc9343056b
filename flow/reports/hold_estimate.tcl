# Hold slack by wire model

set out $::env(XDB_ESTIMATE_OUT)
foreach lib $::env(XDB_ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(XDB_ESTIMATE_DB)
source $::env(XDB_ESTIMATE_RC)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(XDB_ESTIMATE_SDC)
set_propagated_clock [all_clocks]

# Take every endpoint that has a hold check
set ends [all_registers -data_pins]
set macros [get_cells -quiet -filter "is_macro==1"]
if {[llength $macros]} {
  set ends [concat $ends [get_pins -of_objects $macros -filter "direction==input"]]
}
set ends [concat $ends [all_outputs]]
puts "estimate: [llength $ends] endpoints"

# Write the worst hold slack of each endpoint under one wire model
proc write_slacks {model} {
  global out ends
  set channel [open $out/$model.tsv w]
  set count 0
  foreach end $ends {
    set slack [get_property $end slack_min]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    puts $channel "[get_full_name $end]\t$slack"
    incr count
  }
  close $channel
  puts [format "estimate: %s, %d endpoints timed, worst hold slack %.2f ps" $model $count [sta::worst_slack -min]]
}

# Placement estimate, as the tree stage repairs with it
estimate_parasitics -placement
write_slacks placement

# Global-route estimate, as the global-route stage repairs with it
set layers M2-$::env(XDB_ESTIMATE_TOP_LAYER)
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -clock M4-$::env(XDB_ESTIMATE_TOP_LAYER) -signal $layers
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
write_slacks global_route

# Extracted wires
read_spef $::env(XDB_ESTIMATE_SPEF)
write_slacks extracted
puts "ESTIMATE done"
