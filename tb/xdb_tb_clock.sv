// Testbench clock source

module xdb_tb_clock (
  input  longint period_fs,
  input  longint offset_fs,
  output logic   clk
);

  // Declare the time unit in the source, since the edges fall on picoseconds and a simulator's default
  // precision can be a whole nanosecond
  timeunit 1ns;
  timeprecision 1ps;

  longint edge_fs;
  longint now_ps;
  longint next_ps;

  // Place every edge on an exact femtosecond grid and round each wait to the picosecond, so that clocks with
  // one period stay locked over the whole run whatever their phase
  initial begin
    clk = 1'b0;
    now_ps = 0;
    wait (period_fs > 0);
    edge_fs = offset_fs;
    forever begin
      next_ps = (edge_fs + 500) / 1000;
      if (next_ps > now_ps) begin
        // verilator lint_off ZERODLY
        #(real'(next_ps - now_ps) * 1ps);
        // verilator lint_on ZERODLY
        now_ps = next_ps;
      end
      clk = ~clk;
      edge_fs += period_fs / 2;
    end
  end

endmodule
