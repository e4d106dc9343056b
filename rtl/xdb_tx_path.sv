// Transmit slice path

module xdb_tx_path
  import xdb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic [PAYLOAD_BITS-1:0]  slice_data,
  input  logic [1:0]               slice_mode,
  input  logic [3:0]               slice_slot,

  input  logic                     map_load,
  input  logic                     map_valid,
  input  logic [2*PHY_LANES-1:0]   map_select,

  output logic [PHY_BITS-1:0]      phy_data
);

  logic [PAYLOAD_BITS-1:0]  data;
  logic [CRC_BITS-1:0]      crc;
  logic [1:0]               mode;
  logic [3:0]               slot;
  logic [SLICE_BITS-1:0]    slice;
  logic [2*PHY_LANES-1:0]   select;
  logic [PHY_BITS-1:0]      pins;

  // Register the slice from the top
  for (genvar pair = 0; pair < PAYLOAD_BITS / 16; pair++) begin : g_input
    xdb_change_bank #(
      .WIDTH (16),
      .CLEAR (1'b0)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (1'b1),
      .d         (slice_data[16*pair +: 16]),
      .q         (data[16*pair +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= TX_ZERO;
      slot <= '0;
    end else begin
      mode <= slice_mode;
      slot <= slice_slot;
    end
  end

  xdb_crc16 u_crc (
    .slot    (slot),
    .payload (data),
    .crc     (crc)
  );

  // Build the slice for the mode
  always_comb begin
    case (mode)
      TX_FLIT:   slice = {crc, data};
      TX_SKIP:   slice = {~crc16_slice(slot, '0), {PAYLOAD_BITS{1'b0}}};
      TX_MARKER: slice = '1;
      default:   slice = '0;
    endcase
  end

  // Keep this domain's copy of the map, loaded only at a training start
  xdb_change_bank #(
    .WIDTH       (2 * PHY_LANES),
    .CLEAR       (1'b1),
    .RESET_VALUE (TX_SELECT_DEFAULT)
  ) u_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (map_load),
    .d         (map_valid ? map_select : select),
    .q         (select)
  );

  // Send logical lane P, P-1 or P-2 on physical lane P, and zero on failed lanes
  for (genvar lane = 0; lane < PHY_LANES; lane++) begin : g_lane
    logic [7:0] straight;
    logic [7:0] shift1;
    logic [7:0] shift2;

    if (lane < LANES) begin : g_straight
      assign straight = slice[8*lane +: 8];
    end else begin : g_no_straight
      assign straight = 8'h00;
    end

    if (lane >= 1 && lane - 1 < LANES) begin : g_shift1
      assign shift1 = slice[8*(lane-1) +: 8];
    end else begin : g_no_shift1
      assign shift1 = 8'h00;
    end

    if (lane >= 2) begin : g_shift2
      assign shift2 = slice[8*(lane-2) +: 8];
    end else begin : g_no_shift2
      assign shift2 = 8'h00;
    end

    always_comb begin
      case (select[2*lane +: 2])
        2'd0:    pins[8*lane +: 8] = straight;
        2'd1:    pins[8*lane +: 8] = shift1;
        2'd2:    pins[8*lane +: 8] = shift2;
        default: pins[8*lane +: 8] = 8'h00;
      endcase
    end
  end

  // Register the pins by lane pair
  for (genvar pair = 0; pair < PHY_LANES / 2; pair++) begin : g_pins
    xdb_change_bank #(
      .WIDTH (16),
      .CLEAR (1'b1)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (1'b1),
      .d         (pins[16*pair +: 16]),
      .q         (phy_data[16*pair +: 16])
    );
  end

endmodule
