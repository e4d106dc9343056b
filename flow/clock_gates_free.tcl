# Clock gates freed

# Free the clock gates that placement held, so that legalization takes them with the rest
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "FIRM" && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "clock gates: $freed freed"
