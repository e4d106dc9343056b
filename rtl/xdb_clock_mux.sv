// Test clock mux at a clock root

module xdb_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic root_clk
);

  assign root_clk = test_mode ? scan_clk : func_clk;

endmodule
