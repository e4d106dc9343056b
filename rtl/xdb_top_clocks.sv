// Top clock roots, metadata gates and reset synchronizers

module xdb_top_clocks (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic ring_rst_n,

  input  logic rx_meta_clock_enable,
  input  logic tx_meta_clock_enable,

  output logic core_root_clk,
  output logic ring_root_clk,
  output logic rx_meta_clk,
  output logic tx_meta_clk,
  output logic core_rst_n_sync,
  output logic ring_rst_n_sync
);

  logic rx_meta_enable_q;
  logic tx_meta_enable;

  // Select the scan clock at both roots in test mode
  xdb_clock_mux u_core_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (core_root_clk)
  );

  xdb_clock_mux u_ring_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (ring_root_clk)
  );

  // Synchronize the resets in their own domains
  xdb_reset_sync u_core_reset (
    .clk         (core_root_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n_sync)
  );

  xdb_reset_sync u_ring_reset (
    .clk         (ring_root_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_rst_n_sync)
  );

  // Register the receive enable beside its gate, and keep both branches running in reset so that their banks clear
  always_ff @(posedge core_root_clk) begin
    if (!core_rst_n_sync) begin
      rx_meta_enable_q <= 1'b1;
    end else begin
      rx_meta_enable_q <= rx_meta_clock_enable;
    end
  end

  // The link registers the transmit enable a cycle ahead already, so it enters the gate directly
  assign tx_meta_enable = tx_meta_clock_enable || !core_rst_n_sync;

  xdb_clock_gate u_rx_meta_gate (
    .clk         (core_root_clk),
    .enable      (rx_meta_enable_q),
    .test_enable (test_mode),
    .gated_clk   (rx_meta_clk)
  );

  xdb_clock_gate u_tx_meta_gate (
    .clk         (core_root_clk),
    .enable      (tx_meta_enable),
    .test_enable (test_mode),
    .gated_clk   (tx_meta_clk)
  );

endmodule
