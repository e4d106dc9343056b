// Link partition

module xdb_slice
  import xdb_pkg::*;
(
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  input  logic [PHY_BITS-1:0]     phy_rx_data,
  output logic [PHY_BITS-1:0]     phy_tx_data,

  output logic [EB_PW-1:0]        eb_wr_ptr_gray,
  input  logic                    eb_rd_en,
  input  logic [EB_AW-1:0]        eb_rd_addr,
  input  logic [3:0]              eb_rd_slot,
  input  logic                    eb_rd_skip,
  input  logic                    eb_train_req,
  output logic                    eb_rx_in_reset,
  output logic                    eb_aligned,

  output logic [PAYLOAD_BITS-1:0] rx_slice_data,
  output logic                    rx_slice_crc_ok,
  output logic                    rx_slice_skip_ok,

  input  logic [PAYLOAD_BITS-1:0] tx_slice_data,
  input  logic                    tx_slice_changed,
  input  logic [1:0]              tx_slice_mode,
  input  logic [3:0]              tx_slice_slot,

  input  logic                    ring_in_valid,
  input  logic                    ring_in_write,
  input  logic [15:0]             ring_in_addr,
  input  logic [31:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_write,
  output logic [15:0]             ring_out_addr,
  output logic [31:0]             ring_out_data,

  input  logic                    test_mode,
  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic [2:0]              scan_in,
  output logic [2:0]              scan_out
);

endmodule
