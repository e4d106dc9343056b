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

# Leave out the physical cells, which have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(XDB_NETLIST)
puts "equivalence netlist: wrote $::env(XDB_NETLIST)"
