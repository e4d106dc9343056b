# Clock tree preparation

# Estimate clock wires on M5
# The platform's estimate is 51 ohm/um, while the tree is routed on the upper layers at about 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of their
# registers. They go back onto the register tree once it is built.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    continue
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $iterm disconnect
}
puts "clock prepare: [dict size $::sram_clock_nets] SRAM clock pins taken off their nets"
