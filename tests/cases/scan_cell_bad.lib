/* A scan flop whose data input still reaches its state with scan enable high, written by hand to
   show that tests/exceptions/scan_data_pins.py fails on it */
library (scan_cell_bad) {
  cell (SDFHxbad_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !D)";
    }
  }
}
