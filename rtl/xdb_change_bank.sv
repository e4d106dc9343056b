// Register bank clocked on change

module xdb_change_bank #(
  parameter int WIDTH = 16,
  parameter bit CLEAR = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] next;
  logic             changed;
  logic             enable;
  logic             bank_clk;

  // Load the reset value in reset, or let the input flush through when CLEAR is off
  assign next = (CLEAR && !rst_n) ? RESET_VALUE : d;

  // Compare against exactly the word held
  assign changed = next != q;
  assign enable = !rst_n || (load && changed);

  xdb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    q <= next;
  end

endmodule
