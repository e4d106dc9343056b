// Receive status in the core domain

module xdb_rx_status (
  input  logic clk,
  input  logic rst_n,
  input  logic rx_in_reset,
  input  logic rx_aligned,
  input  logic rx_request,
  input  logic train_req,
  input  logic read,
  output logic eb_rx_in_reset,
  output logic eb_aligned,
  output logic train_start,
  output logic training,
  output logic request,
  output logic reading
);

  logic aligned_seen;
  logic request_seen;
  logic request_next;
  logic again;
  logic again_next;
  logic settled;
  logic blocked;
  logic blocked_next;

  xdb_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk),
    .async_in ({rx_in_reset, rx_aligned, rx_request}),
    .sync_out ({eb_rx_in_reset, aligned_seen, request_seen})
  );

  assign train_start = rst_n && train_req && !training;

  // Pass the request level to the receive domain, holding each level until it is seen there
  always_comb begin
    request_next = request;
    if (request && request_seen && (again || !train_req)) begin
      request_next = 1'b0;
    end else if (!request && !request_seen && train_req) begin
      request_next = 1'b1;
    end
  end

  // Drop and raise the request again for a start that the receive domain may have missed
  assign again_next = (again || (train_start && request)) && request_next;
  assign settled = request && request_seen && !again;

  // Hide an alignment from before the request until the receive domain has started over
  assign blocked_next = train_start || (blocked && (!settled || aligned_seen));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      training <= 1'b0;
      request <= 1'b0;
      again <= 1'b0;
      blocked <= 1'b0;
      eb_aligned <= 1'b0;
    end else begin
      training <= train_req;
      request <= request_next;
      again <= again_next;
      blocked <= blocked_next;
      eb_aligned <= aligned_seen && !blocked_next;
    end
  end

  // Note the first read after an alignment, which releases the receive domain's writes
  always_ff @(posedge clk) begin
    if (!rst_n || train_start) begin
      reading <= 1'b0;
    end else if (read && eb_aligned) begin
      reading <= 1'b1;
    end
  end

endmodule
