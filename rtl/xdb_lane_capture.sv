// PHY lane capture

module xdb_lane_capture
  import xdb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                spare_read,
  input  logic [PHY_BITS-1:0] phy_data,
  output logic [PHY_BITS-1:0] lanes
);

  // Register each lane pair beside its pins, clocked only when it changes
  // The spare pair is clocked only while the receive map reads it.
  for (genvar pair = 0; pair < PHY_LANES / 2; pair++) begin : g_pair
    xdb_change_bank #(
      .WIDTH (16),
      .CLEAR (1'b0)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      ((pair == PHY_LANES / 2 - 1) ? spare_read : 1'b1),
      .d         (phy_data[16*pair +: 16]),
      .q         (lanes[16*pair +: 16])
    );
  end

endmodule
