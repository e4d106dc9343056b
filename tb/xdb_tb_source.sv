// Metadata source with a valid/ready handshake

module xdb_tb_source (
  input  logic         clk,
  input  logic         enable,
  input  int           rate_percent,
  input  int           limit,
  input  logic         repeat_word,
  output logic         valid,
  output logic [431:0] data,
  input  logic         ready,
  output logic         fire,
  output int           sent
);

  timeunit 1ns;
  timeprecision 1ps;

  import xdb_tb_pkg::*;

  logic         next_valid;
  logic [431:0] next_data;
  logic [431:0] last_sent;

  assign fire = valid && ready;

  initial begin
    valid = 1'b0;
    data = '0;
    next_valid = 1'b0;
    next_data = '0;
    sent = 0;
    last_sent = '0;
  end

  // Offer a new random word, or the last one again, at the given rate and hold it until it is taken
  always @(posedge clk) begin
    if (valid && ready) begin
      sent++;
      last_sent = data;
    end
    if (!valid || ready) begin
      if (enable && (limit < 0 || sent < limit) && ($urandom % 100) < rate_percent) begin
        next_valid = 1'b1;
        next_data = repeat_word ? last_sent : tb_random_meta();
      end else begin
        next_valid = 1'b0;
      end
    end
  end

  // Change the outputs half a cycle after the edge, so that a design input sampled on a derived clock sees them
  // only at the next edge
  always @(negedge clk) begin
    valid = next_valid;
    data = next_data;
  end

endmodule
