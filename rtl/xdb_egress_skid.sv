// Egress skid buffer

module xdb_egress_skid
  import xdb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 egress_valid,
  input  logic [META_BITS-1:0] egress_data,
  output logic                 egress_ready,

  output logic                 eg_valid,
  output logic [META_BITS-1:0] eg_data,
  input  logic                 eg_pop
);

  logic                 push;
  logic                 take;
  logic                 head_valid;
  logic                 head_load;
  logic                 head_valid_next;
  logic [META_BITS-1:0] head_next;
  logic [META_BITS-1:0] head_data;
  logic                 spare_valid;
  logic                 spare_valid_next;
  logic [META_BITS-1:0] spare_data;

  // Accept and hand over
  assign push = egress_valid && egress_ready;
  assign take = eg_pop && head_valid;

  // Refill the head from the spare entry first, else straight from the port
  assign head_load = (take || !head_valid) && (spare_valid || push);
  assign head_next = spare_valid ? spare_data : egress_data;

  assign head_valid_next = head_load || (head_valid && !take);
  assign spare_valid_next = (push && !(head_load && !spare_valid)) || (spare_valid && !head_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      egress_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      egress_ready <= !(head_valid_next && spare_valid_next);
    end
  end

  // Store one bank per slice column
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int LOW = (k == 0) ? 0 : PAYLOAD_BITS * k - HEADER_BITS;
    localparam int WIDTH = (k == 0) ? PAYLOAD_BITS - HEADER_BITS : PAYLOAD_BITS;

    // Write the spare on every accepted word, since the port never pushes while it is full.
    // Both banks follow egress_data in reset instead of clearing, because the valid bits guard them.
    xdb_change_bank #(.WIDTH(WIDTH), .CLEAR(1'b0)) u_spare (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (push),
      .d         (egress_data[LOW +: WIDTH]),
      .q         (spare_data[LOW +: WIDTH])
    );

    xdb_change_bank #(.WIDTH(WIDTH), .CLEAR(1'b0)) u_head (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (head_load),
      .d         (head_next[LOW +: WIDTH]),
      .q         (head_data[LOW +: WIDTH])
    );
  end

  assign eg_valid = head_valid;
  assign eg_data = head_data;

endmodule
