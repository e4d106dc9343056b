// Receive lane repair

module xdb_rx_repair
  import xdb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  map_load,
  input  logic                  map_valid,
  input  logic [2*LANES-1:0]    map_select,
  input  logic [PHY_BITS-1:0]   phy_lanes,
  output logic                  spare_read,
  output logic [SLICE_BITS-1:0] lanes
);

  logic [2*LANES-1:0]    select;
  logic [SLICE_BITS-1:0] shifted;

  // Keep this domain's copy of the map, loaded only at a training start
  xdb_change_bank #(
    .WIDTH (2 * LANES),
    .CLEAR (1'b1)
  ) u_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (map_load),
    .d         (map_valid ? map_select : select),
    .q         (select)
  );

  // Read the spare pair while the map selects lane 16 or 17, and at every map load
  // The capture bank of the spares is held otherwise. Opening it at the load lets a new map that selects
  // a spare find that lane's word current in the first cycle that it reads it.
  assign spare_read = map_load || (select[2*(LANES-1) +: 2] != 2'd0) || select[2*(LANES-2) + 1];

  // Take logical lane L from physical lane L, L+1 or L+2
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      case (select[2*lane +: 2])
        2'd0:    shifted[8*lane +: 8] = phy_lanes[8*lane +: 8];
        2'd1:    shifted[8*lane +: 8] = phy_lanes[8*(lane+1) +: 8];
        default: shifted[8*lane +: 8] = phy_lanes[8*(lane+2) +: 8];
      endcase
    end
  end

  // Register the repaired word by lane pair
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
    xdb_change_bank #(
      .WIDTH (16),
      .CLEAR (1'b0)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (1'b1),
      .d         (shifted[16*pair +: 16]),
      .q         (lanes[16*pair +: 16])
    );
  end

endmodule
