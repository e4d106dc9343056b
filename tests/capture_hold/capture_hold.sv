// Spare capture hold proof

module capture_hold
  import xdb_pkg::*;
(
  input logic                  rst_n,
  input logic                  test_mode,
  input logic                  map_load,
  input logic                  map_valid,
  input logic [2*LANES-1:0]    map_select,
  input logic [PHY_BITS-1:0]   phy_data
);

  logic [PHY_BITS-1:0]   captured_before;
  logic [PHY_BITS-1:0]   captured_after;
  logic [2*LANES-1:0]    map_before;
  logic [2*LANES-1:0]    map_after;
  logic [SLICE_BITS-1:0] lanes_before;
  logic [SLICE_BITS-1:0] lanes_after;
  logic                  spare_read_before;
  logic                  spare_read;
  logic                  clk;

  // Toggle the clock in every step
  capture_clock u_clock (
    .clk (clk)
  );

  // Release 1.2's capture bank: the RTL with the hold taken out, which ignores spare_read
  // The proof script renames each copy's modules and makes the map register (select) a port.
  reference_capture u_capture_before (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .spare_read (spare_read_before),
    .phy_data   (phy_data),
    .lanes      (captured_before)
  );

  reference_repair u_repair_before (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .map_load   (map_load),
    .map_valid  (map_valid),
    .map_select (map_select),
    .phy_lanes  (captured_before),
    .spare_read (spare_read_before),
    .select     (map_before),
    .lanes      (lanes_before)
  );

  // The RTL with the hold
  design_capture u_capture_after (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .spare_read (spare_read),
    .phy_data   (phy_data),
    .lanes      (captured_after)
  );

  design_repair u_repair_after (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .map_load   (map_load),
    .map_valid  (map_valid),
    .map_select (map_select),
    .phy_lanes  (captured_after),
    .spare_read (spare_read),
    .select     (map_after),
    .lanes      (lanes_after)
  );

  // Count the first two clock edges
  logic reset_done = 1'b0;
  logic flushed = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
    flushed <= reset_done;
  end

  // Start from a receive reset
  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

  // Find a map that reads physical lane 16 or 17
  // Logical lane 15 reads lane 16 or 17 for any select but 0, and logical lane 14 reads lane 16 for 2 and 3.
  logic                           spare_mapped;
  logic [PHY_BITS-SLICE_BITS-1:0] spare_before;
  logic [PHY_BITS-SLICE_BITS-1:0] spare_after;

  assign spare_mapped = (map_after[2*(LANES-1) +: 2] != 2'd0) || (map_after[2*(LANES-2) +: 2] >= 2'd2);
  assign spare_before = captured_before[PHY_BITS-1:SLICE_BITS];
  assign spare_after = captured_after[PHY_BITS-1:SLICE_BITS];

  // Compare the state behind the repaired word, which the induction needs
  // The maps and capture banks are equal from the reset edge on. The repaired word follows one edge
  // later, because the reset edge loads it from each copy's own power-up state.
  always_comb begin
    if (reset_done) begin
      map_equal: assert (map_after == map_before);
      capture_equal: assert (captured_after[SLICE_BITS-1:0] == captured_before[SLICE_BITS-1:0]);
      spare_equal: assert (!spare_mapped || spare_after == spare_before);
    end
    if (flushed) begin
      repaired_equal: assert (lanes_after == lanes_before);
    end
  end

endmodule
