// Metadata sink with a scripted ready

module xdb_tb_sink (
  input  logic         clk,
  input  int           mode,
  input  int           rate_percent,
  input  logic         valid,
  input  logic [431:0] data,
  output logic         ready,
  output logic         fire,
  output int           taken
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  localparam int READY_AFTER_VALID = 3;

  logic         next_ready;
  logic [431:0] unused_data;

  assign fire = valid && ready;
  assign unused_data = data;

  initial begin
    ready = 1'b0;
    next_ready = 1'b0;
    taken = 0;
  end

  // Choose the next ready from the mode; after a transfer the valid-first sink drops ready at the given rate
  always @(posedge clk) begin
    if (valid && ready) begin
      taken++;
    end
    case (mode)
      READY_ALWAYS: next_ready = 1'b1;
      READY_RANDOM: next_ready = ($urandom % 100) < rate_percent;
      READY_AFTER_VALID: next_ready = valid && !(ready && ($urandom % 100) >= rate_percent);
      default: next_ready = 1'b0;
    endcase
  end

  // Change ready half a cycle after the edge
  always @(negedge clk) begin
    ready = next_ready;
  end

endmodule
