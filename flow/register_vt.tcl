# Low-threshold registers at late path starts

# Scan cells stay on the dont-use list, so that no repair inserts one, and the repair then never
# resizes a register either. Each register that starts a failing setup path takes the low-threshold
# cell of its own size, which has the same footprint and pins. A round finds at most ten paths per
# endpoint, so the rounds go on until no failing path starts at a register that can still move.
set register_vt_block [ord::get_db_block]
set register_vt_swaps 0
for {set round 0} {$round < 20} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 \
      -endpoint_path_count 10 -unique_paths_to_endpoint] {
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$start == {}} {
      continue
    }
    set inst [$register_vt_block findInst [get_full_name $start]]
    if {$inst == "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {^(SDF[HL]x[0-9])_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      incr count
    }
  }
  incr register_vt_swaps $count
  if {$count == 0} {
    break
  }
}
puts [format "register threshold: %d registers moved to LVT, worst setup slack %.1f ps" \
  $register_vt_swaps [sta::worst_slack -max]]
