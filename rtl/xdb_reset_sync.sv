// Reset synchronizer

module xdb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  // Sample the raw reset in two stages, since no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n_async};
  end

  // Keep logic out of reset while shifting
  assign rst_n_sync = test_mode | stages[1];

endmodule
