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

# Read the reference, release 1.2's capture bank, and rename its modules
read_slang --top xdb_lane_capture --top xdb_rx_repair reference/xdb_pkg.sv reference/xdb_clock_gate.sv reference/xdb_change_bank.sv reference/xdb_lane_capture.sv reference/xdb_rx_repair.sv
rename xdb_lane_capture reference_capture
rename xdb_rx_repair reference_repair
expose reference_repair/select

# Read the design with the hold and rename its modules
read_slang --top xdb_lane_capture --top xdb_rx_repair design/xdb_pkg.sv design/xdb_clock_gate.sv design/xdb_change_bank.sv design/xdb_lane_capture.sv design/xdb_rx_repair.sv
rename xdb_lane_capture design_capture
rename xdb_rx_repair design_repair
expose design_repair/select

read_slang reference/xdb_pkg.sv capture_hold.sv
prep -top capture_hold

# RTL folders from tests/capture_hold/run.sh
[files]
reference $CAPTURE_REFERENCE
design $CAPTURE_DESIGN
tests/capture_hold/ICGx2_ASAP7_75t_R.sv
tests/capture_hold/capture_hold.sv

# The frontend of the harness has no global clock, so the clock comes from Yosys's own reader
[file capture_clock.v]
// Proof clock
module capture_clock (output reg clk);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule
