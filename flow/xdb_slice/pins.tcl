# Partition pins

source $::env(XDB_ROOT)/flow/pin_rows.tcl
source $::env(XDB_FLOORPLAN_TCL)
set ::pin_layer(vertical) M5
set ::pin_layer(horizontal) M4

set die [dict get $::floorplan die]
lassign $die die_x0 die_y0 die_x1 die_y1

# Keep pins 1 um clear of the die corners
set corner_clearance 1.0

# Lay the PHY lanes south in lane order, receive and transmit bits of a lane side by side
# The receive clock and reset sit in the middle, between lanes 8 and 9, next to the capture registers.
set south {}
for {set lane 0} {$lane < 18} {incr lane} {
  if {$lane == 9} {
    lappend south rx_clk rx_rst_n
  }
  set low [expr {8 * $lane}]
  lappend south {*}[bus_bits phy_rx_data $low [expr {$low + 7}]]
  lappend south {*}[bus_bits phy_tx_data $low [expr {$low + 7}]]
}
place_pin_row $south south [expr {$die_x0 + $corner_clearance}] [expr {$die_x1 - $corner_clearance}]

# Lay the top interface north, receive and transmit bytes side by side
set north {}
for {set byte 0} {$byte < 14} {incr byte} {
  set low [expr {8 * $byte}]
  lappend north {*}[bus_bits rx_slice_data $low [expr {$low + 7}]]
  lappend north {*}[bus_bits tx_slice_data $low [expr {$low + 7}]]
  if {$byte == 6} {
    lappend north rx_slice_crc_ok rx_slice_skip_ok
    lappend north {*}[bus_bits tx_slice_mode 0 1] {*}[bus_bits tx_slice_slot 0 3]
    lappend north core_clk core_rst_n eb_rd_en eb_rd_skip
    lappend north {*}[bus_bits eb_rd_addr 0 [expr {[llength [get_ports eb_rd_addr*]] - 1}]]
    lappend north {*}[bus_bits eb_rd_slot 0 3]
    lappend north {*}[bus_bits eb_wr_ptr_gray 0 [expr {[llength [get_ports eb_wr_ptr_gray*]] - 1}]]
    lappend north eb_train_req eb_rx_in_reset eb_aligned
    lappend north test_mode scan_clk scan_en {*}[bus_bits scan_in 0 2] {*}[bus_bits scan_out 0 2]
  }
}
place_pin_row $north north [expr {$die_x0 + $corner_clearance}] [expr {$die_x1 - $corner_clearance}]

# Run the ring in from the west and out to the east
set west [list ring_clk ring_rst_n ring_in_valid ring_in_write]
lappend west {*}[bus_bits ring_in_addr 0 15] {*}[bus_bits ring_in_data 0 31]
set east [list ring_out_valid ring_out_write]
lappend east {*}[bus_bits ring_out_addr 0 15] {*}[bus_bits ring_out_data 0 31]
place_pin_row $west west [expr {$die_y0 + $corner_clearance}] [expr {$die_y1 - $corner_clearance}]
place_pin_row $east east [expr {$die_y0 + $corner_clearance}] [expr {$die_y1 - $corner_clearance}]
