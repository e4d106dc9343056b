# Spare capture hold proof

# The clock toggles in every step, so a depth of 8 steps is four clock cycles. The clock gates are
# latches in the model, so the proof runs on both clock phases.
[options]
mode prove
depth 8
multiclock on

# Keep going after a failure, so that a fault shows the repaired word itself as well as the state
[engines]
smtbmc --keep-going yices

[script]
read_verilog -formal capture_clock.v
read_slang ICGx2_ASAP7_75t_R.sv

# Read release 1.2 and rename its modules
read_slang --top xdb_lane_capture --top xdb_rx_repair release12/xdb_pkg.sv release12/xdb_clock_gate.sv release12/xdb_change_bank.sv release12/xdb_lane_capture.sv release12/xdb_rx_repair.sv
rename xdb_lane_capture release12_capture
rename xdb_rx_repair release12_repair
expose release12_repair/select

# Read release 1.3 and rename its modules
read_slang --top xdb_lane_capture --top xdb_rx_repair release13/xdb_pkg.sv release13/xdb_clock_gate.sv release13/xdb_change_bank.sv release13/xdb_lane_capture.sv release13/xdb_rx_repair.sv
rename xdb_lane_capture release13_capture
rename xdb_rx_repair release13_repair
expose release13_repair/select

read_slang release12/xdb_pkg.sv capture_hold.sv
prep -top capture_hold

# RTL folders from tests/capture_hold/run.sh
[files]
release12 $CAPTURE_BEFORE
release13 $CAPTURE_AFTER
tests/capture_hold/ICGx2_ASAP7_75t_R.sv
tests/capture_hold/capture_hold.sv

# The frontend of the harness has no global clock, so the clock comes from Yosys's own reader
[file capture_clock.v]
// Proof clock
module capture_clock (output reg clk);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule
