# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Map each plain flop to its scan twin of the same size and threshold
set twins [dict create]
foreach pair $::env(XDB_SCAN_SWAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

# Replace each flop under its own name: D, CLK and QN keep their nets, SE and SI wait for the stitching
# The scan twin has two more pins, which swapMaster refuses, so the cell is made anew.
set swapped 0
set plain_left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} {
    continue
  }
  if {![dict exists $twins $base]} {
    continue
  }
  set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$flavour"]
  if {$twin == "NULL"} {
    puts "scan swap: no twin for [$inst getName] ($master_name)"
    incr plain_left
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped, $plain_left left plain"
if {$plain_left > 0} {
  error "scan swap: $plain_left flops have no scan twin"
}
