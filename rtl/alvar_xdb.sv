// Alvar-XDB cross-die bridge

module alvar_xdb
  import xdb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  rx_clk_0,
  input  logic                  rx_clk_1,
  input  logic                  rx_clk_2,
  input  logic                  rx_clk_3,
  input  logic                  rx_rst_n_0,
  input  logic                  rx_rst_n_1,
  input  logic                  rx_rst_n_2,
  input  logic                  rx_rst_n_3,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic [PHY_BITS-1:0]   phy_rx_data_0,
  input  logic [PHY_BITS-1:0]   phy_rx_data_1,
  input  logic [PHY_BITS-1:0]   phy_rx_data_2,
  input  logic [PHY_BITS-1:0]   phy_rx_data_3,
  output logic [PHY_BITS-1:0]   phy_tx_data_0,
  output logic [PHY_BITS-1:0]   phy_tx_data_1,
  output logic [PHY_BITS-1:0]   phy_tx_data_2,
  output logic [PHY_BITS-1:0]   phy_tx_data_3,

  input  logic                  egress_valid,
  input  logic [META_BITS-1:0]  egress_data,
  output logic                  egress_ready,
  output logic                  ingress_valid,
  output logic [META_BITS-1:0]  ingress_data,
  input  logic                  ingress_ready,

  input  logic                  ring_in_valid,
  input  logic                  ring_in_write,
  input  logic [15:0]           ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_write,
  output logic [15:0]           ring_out_addr,
  output logic [31:0]           ring_out_data,

  input  logic                  test_mode,
  input  logic                  scan_clk,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

endmodule
