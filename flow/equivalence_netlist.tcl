# Netlist for the equivalence check

# Read the placed database unless another is named
if {[info exists ::env(XDB_EQUIV_DB)]} {
  read_db $::env(XDB_EQUIV_DB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]

# Take the scan outputs off, since the RTL ties them low and the chains now drive them
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# Leave out the spare cells that drive nothing, and their tie nets
# A spare that a metal ECO has wired into the logic drives a load and stays. The marks that keep the
# repairs off the spares come off first, since the database refuses to change them. Tie cells go once
# the spares on their nets are gone.
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {$other != $iterm} {
        return 1
      }
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}
set spares 0
set kept 0
foreach pass {cells ties} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ([string match *_tie* $name] != ($pass == "ties"))} {
      continue
    }
    if {[drives_load $inst]} {
      incr kept
      continue
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr spares
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "equivalence netlist: $spares spare cells left out, $kept wired into the logic kept"

# Leave out the physical cells, which have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(XDB_NETLIST)
puts "equivalence netlist: wrote $::env(XDB_NETLIST)"
