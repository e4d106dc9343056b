// Top smoke bench: reset and register ring

`timescale 1ns / 1ps

module top_tb;
  import xdb_pkg::*;

  logic                 core_clk = 1'b0;
  logic                 ring_clk = 1'b0;
  logic [SLICES-1:0]    rx_clk = '0;
  logic                 core_rst_n = 1'b0;
  logic                 ring_rst_n = 1'b0;
  logic [SLICES-1:0]    rx_rst_n = '0;
  logic                 ring_in_valid = 1'b0;
  logic                 ring_in_write = 1'b0;
  logic [15:0]          ring_in_addr = '0;
  logic [31:0]          ring_in_data = '0;
  logic                 ring_out_valid;
  logic                 ring_out_write;
  logic [15:0]          ring_out_addr;
  logic [31:0]          ring_out_data;
  logic                 egress_ready;
  logic                 ingress_valid;
  logic [META_BITS-1:0] ingress_data;
  logic [PHY_BITS-1:0]  phy_tx_data [SLICES];
  logic [15:0]          scan_out;

  int errors = 0;
  int retrain_pulses = 0;

  always #0.5 core_clk = !core_clk;
  always #2.5 ring_clk = !ring_clk;
  for (genvar k = 0; k < SLICES; k++) begin : g_rx_clock
    initial begin
      #(0.13 * (k + 1));
      forever #0.49985 rx_clk[k] = !rx_clk[k];
    end
  end

  alvar_xdb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk_0       (rx_clk[0]),
    .rx_clk_1       (rx_clk[1]),
    .rx_clk_2       (rx_clk[2]),
    .rx_clk_3       (rx_clk[3]),
    .rx_rst_n_0     (rx_rst_n[0]),
    .rx_rst_n_1     (rx_rst_n[1]),
    .rx_rst_n_2     (rx_rst_n[2]),
    .rx_rst_n_3     (rx_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .phy_rx_data_0  ('0),
    .phy_rx_data_1  ('0),
    .phy_rx_data_2  ('0),
    .phy_rx_data_3  ('0),
    .phy_tx_data_0  (phy_tx_data[0]),
    .phy_tx_data_1  (phy_tx_data[1]),
    .phy_tx_data_2  (phy_tx_data[2]),
    .phy_tx_data_3  (phy_tx_data[3]),
    .egress_valid   (1'b0),
    .egress_data    ('0),
    .egress_ready   (egress_ready),
    .ingress_valid  (ingress_valid),
    .ingress_data   (ingress_data),
    .ingress_ready  (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always @(posedge core_clk) begin
    if (dut.retrain_request) begin
      retrain_pulses++;
    end
  end

  // Send one ring word and return what comes out of the east pins
  task automatic ring_access(input logic write, input logic [3:0] node, input logic [11:0] index, input logic [31:0] data, output logic [31:0] result);
    int waited;
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_addr <= {node, index};
    ring_in_data <= data;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    waited = 0;
    do begin
      #0.1;
      if (!ring_out_valid) begin
        @(posedge ring_clk);
        waited++;
      end
    end while (!ring_out_valid && waited < 20);
    if (!ring_out_valid) begin
      $error("ring word for node %0d index %0h never came out", node, index);
      errors++;
    end else if (ring_out_addr !== {node - 4'd5, index}) begin
      $error("ring address %h after five nodes, expected %h", ring_out_addr, {node - 4'd5, index});
      errors++;
    end
    $display("ring %s node %0d index %03h: %08h after %0d cycles", write ? "write" : "read", node, index, ring_out_data, waited + 1);
    result = ring_out_data;
  endtask

  task automatic expect_read(input logic [3:0] node, input logic [11:0] index, input logic [31:0] expected);
    logic [31:0] value;
    ring_access(1'b0, node, index, 32'd0, value);
    if (value !== expected) begin
      $error("node %0d index %03h read %08h, expected %08h", node, index, value, expected);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;

    // Release the resets one domain at a time
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    rx_rst_n = '1;
    repeat (2) @(posedge ring_clk);
    core_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    // Check port states after reset
    if (egress_ready !== 1'b1 || ingress_valid !== 1'b0) begin
      $error("ports after reset: egress_ready %b ingress_valid %b", egress_ready, ingress_valid);
      errors++;
    end
    if ($isunknown({egress_ready, ingress_valid, ingress_data, ring_out_valid, ring_out_write, ring_out_addr, ring_out_data})) begin
      $error("top outputs unknown after reset");
      errors++;
    end
    if (scan_out[15:12] !== 4'd0) begin
      $error("top scan outputs not tied low");
      errors++;
    end

    // Read top registers through all five nodes
    $display("reading the receive buffer status through the ring");
    expect_read(4'd4, 12'h003, 32'd512);
    expect_read(4'd4, 12'h008, 32'd0);
    expect_read(4'd4, 12'h7ff, 32'd0);

    // Clear a counter and request a retrain
    $display("writing link control");
    ring_access(1'b1, 4'd4, 12'h008, 32'h1234, value);
    expect_read(4'd4, 12'h008, 32'd0);
    ring_access(1'b1, 4'd4, 12'h000, 32'd1, value);
    ring_access(1'b0, 4'd4, 12'h000, 32'd0, value);
    repeat (20) @(posedge ring_clk);
    expect_read(4'd4, 12'h000, 32'd0);
    if (retrain_pulses != 1) begin
      $error("%0d retrain pulses, expected one", retrain_pulses);
      errors++;
    end

    // Read a partition register to show the words pass the other nodes too
    $display("reading a partition register");
    ring_access(1'b0, 4'd2, 12'h000, 32'd0, value);

    // Reset each slow domain alone and access the ring in the first cycle after it ends
    $display("core reset alone");
    core_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    core_rst_n = 1'b1;
    expect_read(4'd4, 12'h003, 32'd512);
    $display("ring reset alone");
    @(posedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    expect_read(4'd4, 12'h003, 32'd512);
    expect_read(4'd4, 12'h004, 32'd0);

    if (errors == 0) begin
      $display("PASS top smoke");
    end else begin
      $display("FAIL top smoke: %0d errors", errors);
    end
    $finish;
  end

endmodule
