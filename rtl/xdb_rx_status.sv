// Receive status in the core domain

module xdb_rx_status (
  input  logic clk,
  input  logic rst_n,
  input  logic rx_in_reset,
  input  logic rx_aligned,
  input  logic train_req,
  output logic eb_rx_in_reset,
  output logic eb_aligned,
  output logic train_start,
  output logic training
);

  logic aligned_seen;
  logic blocked;
  logic blocked_next;

  xdb_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .async_in ({rx_in_reset, rx_aligned}),
    .sync_out ({eb_rx_in_reset, aligned_seen})
  );

  assign train_start = rst_n && train_req && !training;

  // Hide an alignment from before the request until the receive domain has dropped it
  assign blocked_next = train_start || (blocked && aligned_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      training <= 1'b0;
      blocked <= 1'b0;
      eb_aligned <= 1'b0;
    end else begin
      training <= train_req;
      blocked <= blocked_next;
      eb_aligned <= aligned_seen && !blocked_next;
    end
  end

endmodule
