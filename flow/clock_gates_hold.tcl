# Clock gates held at their registers

# Hold each clock gate at the middle of its registers while placement places the rest
# The tree builder moves every clock gate to the middle of the registers behind it. Placed like any
# cell, a gate sat by its enable logic, up to 150 um from its registers, and the move then stretched
# its enable path: the head-word gates of the egress buffer lost 40 to 50 ps from egress_valid. The root
# gates stay out, since the tree stage puts them beside the clock pin.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match $::env(XDB_ROOT_GATES) [$inst getName]]} {
    continue
  }
  set total_x 0
  set total_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr total_x $x
      incr total_y $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  $inst setLocation [expr {$total_x / $count}] [expr {$total_y / $count}]
  $inst setPlacementStatus FIRM
  incr held
}
puts "clock gates: $held held at the middle of their registers"
