// Elastic buffer storage

module xdb_eb_store
  import xdb_pkg::*;
#(
  parameter int DEPTH = EB_DEPTH
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        start,
  input  logic                        lanes_aligned,
  input  logic                        marker,
  input  logic [SLICE_BITS-1:0]       write_data,
  output logic [DEPTH*SLICE_BITS-1:0] entries,
  output logic [$clog2(2*DEPTH)-1:0]  wr_ptr_gray,
  output logic                        aligned
);

  localparam int AW = $clog2(DEPTH);
  localparam int PW = $clog2(2 * DEPTH);
  localparam int LAST = 2 * DEPTH - 1;

  logic [PW-1:0] index;
  logic [PW-1:0] index_next;
  logic [AW-1:0] entry_index;
  logic [AW-1:0] entry_next;
  logic          write;

  // Cyclic Gray code of 2*DEPTH states, taken from the middle of the reflected code
  function automatic logic [PW-1:0] gray(input logic [PW-1:0] value);
    logic [PW-1:0] shifted;
    shifted = value + PW'((1 << (PW - 1)) - DEPTH);
    return shifted ^ (shifted >> 1);
  endfunction

  // Write the marker first at index 0, then every word that the deskew lets through
  assign write = lanes_aligned && (aligned || marker);
  assign index_next = (index == PW'(LAST)) ? '0 : index + PW'(1);
  assign entry_next = (entry_index == AW'(DEPTH - 1)) ? '0 : entry_index + AW'(1);

  // Rest the pointer one step before index 0 until the marker arrives
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      aligned <= 1'b0;
      index <= PW'(LAST);
      wr_ptr_gray <= gray(PW'(LAST));
      entry_index <= '0;
    end else if (write) begin
      aligned <= 1'b1;
      index <= index_next;
      wr_ptr_gray <= gray(index_next);
      entry_index <= entry_next;
    end
  end

  // Load each entry only on its own write
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [SLICE_BITS-1:0] stored;

    xdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && !start && (entry_index == AW'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entries[entry*SLICE_BITS +: SLICE_BITS] = stored;
  end

endmodule
