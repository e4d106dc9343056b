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
  logic                 head_free;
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
  assign head_free = take || !head_valid;
  assign head_load = head_free && (spare_valid || push);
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

  // Store one bank pair per slice column
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int LOW = (k == 0) ? 0 : PAYLOAD_BITS * k - HEADER_BITS;
    localparam int WIDTH = (k == 0) ? PAYLOAD_BITS - HEADER_BITS : PAYLOAD_BITS;

    logic             column_ready;
    logic             spare_enable;
    logic             spare_clk;
    logic [WIDTH-1:0] spare_word;
    logic             head_changed;
    logic             head_enable;
    logic             head_clk;
    logic [WIDTH-1:0] head_word;

    // Copy egress_ready for each column, so that egress_valid meets it at the last gate before each clock gate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_ready <= 1'b0;
      end else begin
        column_ready <= !(head_valid_next && spare_valid_next);
      end
    end

    // Clock the spare on every accepted word, which keeps the port's 112 bits out of the gate enable.
    // An idle port accepts nothing, so the bank stands still without a compare.
    // Both banks follow their inputs in reset instead of clearing, because the valid bits guard them.
    assign spare_enable = !rst_n || (column_ready && egress_valid);

    xdb_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_enable),
      .test_enable (test_mode),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_word <= egress_data[LOW +: WIDTH];
    end

    assign spare_data[LOW +: WIDTH] = spare_word;

    // Compare only a refill from the spare, where a register precedes the compare
    assign head_changed = spare_word != head_word;
    assign head_enable = !rst_n || (head_free && (spare_valid ? head_changed : (column_ready && egress_valid)));

    xdb_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (test_mode),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_word <= head_next[LOW +: WIDTH];
    end

    assign head_data[LOW +: WIDTH] = head_word;
  end

  assign eg_valid = head_valid;
  assign eg_data = head_data;

endmodule
