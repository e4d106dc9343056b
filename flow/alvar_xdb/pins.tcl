# Top pins

source $::env(XDB_ROOT)/flow/pin_rows.tcl
source $::env(XDB_FLOORPLAN_TCL)
set ::pin_layer(vertical) M5
set ::pin_layer(horizontal) M4

set block [ord::get_db_block]
set dbu [expr {[$block getDbUnitsPerMicron] * 1.0}]
lassign [dict get $::floorplan die] die_x0 die_y0 die_x1 die_y1
set partition [[ord::get_db] findMaster xdb_slice]
set part_width [expr {[$partition getWidth] / $dbu}]

# Keep pins 1 um clear of the die corners
set corner_clearance 1.0

# Put each PHY pin straight under the partition pin it feeds
# The partitions are not placed yet, so their planned origins and the abstract's pins give the places.
dict for {name place} [dict get $::floorplan partitions] {
  regexp {(\d+)$} $name -> index
  lassign $place part_x
  foreach mterm [$partition getMTerms] {
    set pin [$mterm getName]
    if {![regexp {^(phy_rx_data|phy_tx_data|rx_clk|rx_rst_n)(\[\d+\])?$} $pin -> base bit]} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {$part_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$base == "rx_clk" || $base == "rx_rst_n"} {
      set port "${base}_$index"
    } else {
      set port "${base}_$index$bit"
    }
    place_pin -pin_name $port -layer $::pin_layer(vertical) \
      -location [list [track_position $::pin_layer(vertical) x $x] $die_y0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# Lay egress and ingress north, each slice's bytes above its column
# Slice 0 carries metadata bytes 0 to 11, slices 1 to 3 fourteen bytes each.
set slice_bytes {12 14 14 14}
set first_byte 0
dict for {name place} [dict get $::floorplan partitions] {
  regexp {(\d+)$} $name -> index
  lassign $place part_x
  set north {}
  for {set chain 0} {$chain < 3} {incr chain} {
    lappend north "scan_in\[[expr {3 * $index + $chain}]\]" "scan_out\[[expr {3 * $index + $chain}]\]"
  }
  for {set byte $first_byte} {$byte < $first_byte + [lindex $slice_bytes $index]} {incr byte} {
    set low [expr {8 * $byte}]
    lappend north {*}[bus_bits egress_data $low [expr {$low + 7}]]
    lappend north {*}[bus_bits ingress_data $low [expr {$low + 7}]]
  }
  incr first_byte [lindex $slice_bytes $index]
  place_pin_row $north north $part_x [expr {$part_x + $part_width}]
}

# Put the core clock, handshakes and test controls in the middle of the north edge
set centre [list scan_in\[12\] scan_in\[13\] scan_in\[14\] scan_in\[15\] egress_valid egress_ready \
  test_mode scan_clk core_clk core_rst_n scan_en ingress_valid ingress_ready \
  scan_out\[12\] scan_out\[13\] scan_out\[14\] scan_out\[15\]]
lassign [dict get $::floorplan partitions u_slice_1] west_x
lassign [dict get $::floorplan partitions u_slice_2] east_x
place_pin_row $centre north [expr {$west_x + $part_width}] $east_x

# Run the ring in from the west and out to the east
set west [list ring_clk ring_rst_n ring_in_valid ring_in_write]
lappend west {*}[bus_bits ring_in_addr 0 15] {*}[bus_bits ring_in_data 0 31]
set east [list ring_out_valid ring_out_write]
lappend east {*}[bus_bits ring_out_addr 0 15] {*}[bus_bits ring_out_data 0 31]
lassign [dict get $::floorplan core] core_x0 core_y0 core_x1 core_y1
set ring_low [expr {$core_y0 + [dict get $::floorplan port_strip]}]
place_pin_row $west west $ring_low [expr {$die_y1 - $corner_clearance}]
place_pin_row $east east $ring_low [expr {$die_y1 - $corner_clearance}]
