# Clock tree cells and wire

read_db $::env(XDB_TREE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(XDB_TREE_TABLE) w]
puts $output "tree\tlevels\tregisters\tbuffers\tinverters\tdelay cells\tgates and muxes\twire um"

# Walk each tree from its port through the clock cells down to the registers
# Levels count the buffers, inverters and delay cells on the longest way to a register. Clock gates
# and muxes are counted apart, and a partition or SRAM clock pin ends the walk like a register.
foreach port $::env(XDB_TREE_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "clock cells: no net on port $port"
  }
  set counts [dict create buffers 0 inverters 0 delays 0 gates 0 registers 0]
  set wire 0
  set deepest 0
  set seen [dict create]
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$net getWire] != "NULL"} {
      incr wire [[$net getWire] getLength]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL|fakeram|xdb_slice)} $master] || [$inst isBlock]} {
        if {$pin in {CLK clk core_clk ring_clk rx_clk scan_clk}} {
          dict incr counts registers
          set deepest [expr {max($deepest, $depth)}]
        }
        continue
      }
      if {[regexp {^HB} $master]} {
        set kind delays
      } elseif {[regexp {^(BUF|CKBUF)} $master]} {
        set kind buffers
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set kind inverters
      } elseif {[regexp {^(ICG|OA|AO|AND|NAND|OR|NOR)} $master]} {
        set kind gates
      } else {
        continue
      }
      if {![dict exists $seen inst:[$inst getName]]} {
        dict set seen inst:[$inst getName] 1
        dict incr counts $kind
      }
      set step [expr {$kind == "gates" ? 0 : 1}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend queue [list [$out getNet] [expr {$depth + $step}]]
        }
      }
    }
  }
  set line [format "%s\t%d\t%d\t%d\t%d\t%d\t%d\t%.0f" $port $deepest [dict get $counts registers] \
    [dict get $counts buffers] [dict get $counts inverters] [dict get $counts delays] [dict get $counts gates] \
    [expr {$wire / double($dbu)}]]
  puts $output $line
  puts "clock cells: [string map {\t { }} $line]"
}
close $output
