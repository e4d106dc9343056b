// Flit receiver of the testbench: lane repair, slot lock and CRC check

module xdb_tb_deframer #(
  parameter bit KEEP_COUNT = 1'b0
) (
  input  logic         clk,
  input  logic         restart,
  input  logic [143:0] phy_0,
  input  logic [143:0] phy_1,
  input  logic [143:0] phy_2,
  input  logic [143:0] phy_3,
  input  logic [71:0]  failed_lanes,
  output logic         locked,
  output logic         valid,
  output logic [9:0]   slot,
  output logic [1:0]   kind,
  output logic [2:0]   flit_type,
  output logic [2:0]   credit,
  output logic [9:0]   number,
  output logic [431:0] meta,
  output logic [7:0]   flags,
  output logic [9:0]   free,
  output logic [3:0]   crc_ok,
  output logic [3:0]   skip_ok,
  output logic         good
);

  timeunit 1ns;
  timeprecision 1ps;

  import xdb_tb_pkg::*;

  localparam int SEARCH = 0;
  localparam int FRAMED = 1;
  localparam int LOCKED = 2;

  logic [511:0] slices;
  logic [111:0] payload [4];
  logic [3:0] crc_good;
  logic [3:0] skip_good;
  logic [9:0] current;
  logic is_marker;
  logic is_zero;
  logic train_good;
  int state;
  int bad_run;

  initial begin
    state = SEARCH;
    current = '0;
    bad_run = 0;
    locked = 1'b0;
    valid = 1'b0;
    slot = '0;
    kind = K_FLIT;
    flit_type = '0;
    credit = '0;
    number = '0;
    meta = '0;
    flags = '0;
    free = '0;
    crc_ok = '0;
    skip_ok = '0;
    good = 1'b0;
  end

  always @(posedge clk) begin
    // Undo lane repair
    slices[127:0] = tb_repair_rx(phy_0, failed_lanes[17:0]);
    slices[255:128] = tb_repair_rx(phy_1, failed_lanes[35:18]);
    slices[383:256] = tb_repair_rx(phy_2, failed_lanes[53:36]);
    slices[511:384] = tb_repair_rx(phy_3, failed_lanes[71:54]);
    is_marker = &slices;
    is_zero = ~|slices;

    // Advance the slot and check every slice against it
    current = (state == SEARCH) ? 10'd0 : current + 10'd1;
    // A receiver that keeps its count follows a marker in another place only until it has locked, as the
    // design's receive align does until the next training start
    if (is_marker && !restart && (state == SEARCH || (current[4:0] != 5'd0 && (state == FRAMED || !KEEP_COUNT)))) begin
      current = 10'd0;
      state = FRAMED;
    end
    for (int k = 0; k < 4; k++) begin
      payload[k] = slices[128*k +: 112];
      crc_good[k] = slices[128*k+112 +: 16] == tb_crc(current[3:0], payload[k]);
      skip_good[k] = slices[128*k +: 128] == tb_skip_slice(current[3:0]);
    end
    train_good = (&crc_good) && payload[0][15:13] == T_TRAIN && payload[0][4:0] == current[4:0];

    // Find the frame on a marker and the slot number from a TRAIN flit
    if (restart) begin
      state = SEARCH;
    end else if (state == FRAMED && train_good) begin
      current = payload[0][9:0];
      state = LOCKED;
      bad_run = 0;
    end else if (state == LOCKED && !KEEP_COUNT && train_good && payload[0][9:0] != current) begin
      current = payload[0][9:0];
    end

    // Drop the lock after a long run of failed slots
    if (state == LOCKED && !KEEP_COUNT) begin
      if (!is_marker && !is_zero && !(&crc_good) && !(&skip_good)) begin
        bad_run++;
      end else begin
        bad_run = 0;
      end
      if (bad_run >= 64) begin
        state = SEARCH;
        bad_run = 0;
      end
    end

    locked <= state == LOCKED;
    valid <= state == LOCKED && !restart;
    slot <= current;
    // Judge slot 1023 as a SKIP slot whatever it holds, as the design does once it knows its count
    if (KEEP_COUNT && current == 10'h3FF) begin
      kind <= K_SKIP;
    end else begin
      kind <= is_marker ? K_MARKER : is_zero ? K_ZERO : (current == 10'h3FF) ? K_SKIP : K_FLIT;
    end
    flit_type <= payload[0][15:13];
    credit <= payload[0][12:10];
    number <= payload[0][9:0];
    meta <= tb_meta(payload[0], payload[1], payload[2], payload[3]);
    flags <= payload[0][23:16];
    free <= payload[0][33:24];
    crc_ok <= crc_good;
    skip_ok <= skip_good;
    good <= (current == 10'h3FF) ? &skip_good : &crc_good;
  end

endmodule
