// Link partition testbench

module xdb_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xdb_tb_pkg::*;

  localparam int EB_DEPTH = xdb_pkg::EB_DEPTH;
  localparam int EB_AW = xdb_pkg::EB_AW;
  localparam int EB_PW = xdb_pkg::EB_PW;
  localparam int POINTER_REST = 2 * EB_DEPTH - 1;

  // Partition registers
  localparam int SLICE_STATUS = 'h000;
  localparam int RX_REPAIR = 'h001;
  localparam int LANE_STATUS = 'h003;
  localparam int SLICE_CRC_ERRORS = 'h004;
  localparam int SLICE_SKIP_FAULTS = 'h005;
  localparam int DESKEW_FOUND = 'h00C;

  // Run settings
  string  test_name;
  real    period_ns;
  longint core_period_fs = 0;
  longint rx_period_fs = 0;
  longint ring_period_fs = 0;
  int     errors = 0;
  int     watchdog_cycles = 300000;

  // Clocks and resets
  logic core_clk;
  logic rx_clk;
  logic ring_clk;
  logic core_rst_n;
  logic rx_rst_n;
  logic ring_rst_n;

  xdb_tb_clock u_core_clock (.period_fs(core_period_fs), .offset_fs(64'd0), .clk(core_clk));
  xdb_tb_clock u_rx_clock (.period_fs(rx_period_fs), .offset_fs(64'd250000), .clk(rx_clk));
  xdb_tb_clock u_ring_clock (.period_fs(ring_period_fs), .offset_fs(64'd1250000), .clk(ring_clk));

  // Design pins
  logic [143:0]   phy_rx_data;
  logic [143:0]   phy_tx_data;
  logic [EB_PW-1:0] eb_wr_ptr_gray;
  logic           eb_rd_en;
  logic [EB_AW-1:0] eb_rd_addr;
  logic [3:0]     eb_rd_slot;
  logic           eb_rd_skip;
  logic           eb_train_req;
  logic           eb_rx_in_reset;
  logic           eb_aligned;
  logic [111:0]   rx_slice_data;
  logic           rx_slice_crc_ok;
  logic           rx_slice_skip_ok;
  logic           ring_in_valid;
  logic           ring_in_write;
  logic [15:0]    ring_in_addr;
  logic [31:0]    ring_in_data;
  logic           ring_out_valid;
  logic           ring_out_write;
  logic [15:0]    ring_out_addr;
  logic [31:0]    ring_out_data;
  logic [2:0]     scan_out;

  xdb_slice dut (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .phy_rx_data      (phy_rx_data),
    .phy_tx_data      (phy_tx_data),
    .eb_wr_ptr_gray   (eb_wr_ptr_gray),
    .eb_rd_en         (eb_rd_en),
    .eb_rd_addr       (eb_rd_addr),
    .eb_rd_slot       (eb_rd_slot),
    .eb_rd_skip       (eb_rd_skip),
    .eb_train_req     (eb_train_req),
    .eb_rx_in_reset   (eb_rx_in_reset),
    .eb_aligned       (eb_aligned),
    .rx_slice_data    (rx_slice_data),
    .rx_slice_crc_ok  (rx_slice_crc_ok),
    .rx_slice_skip_ok (rx_slice_skip_ok),
    .tx_slice_data    (112'd0),
    .tx_slice_mode    (2'd3),
    .tx_slice_slot    (4'd0),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .test_mode        (1'b0),
    .scan_clk         (1'b0),
    .scan_en          (1'b0),
    .scan_in          (3'd0),
    .scan_out         (scan_out)
  );

  // PHY words: training frames of the partner, one constant word, or zeros on the data lanes with a chosen
  // byte on both spares
  localparam int PHY_FRAMES = 0;
  localparam int PHY_CONSTANT = 1;
  localparam int PHY_ZERO = 2;

  localparam logic [127:0] CONSTANT_SLICE = {16'h0000, {14{8'hA5}}};

  int         phy_mode = PHY_ZERO;
  logic [7:0] phy_spare_byte = 8'h00;
  logic [9:0] phy_slot = '0;

  // Frame position 0 is the marker, 1 to 15 are zero words and the rest stand for TRAIN flits
  function automatic logic [143:0] frame_word(input logic [9:0] slot);
    logic [127:0] slice;
    if (slot[4:0] == 5'd0) begin
      slice = '1;
    end else if (slot[4:0] < 5'd16) begin
      slice = '0;
    end else begin
      slice = tb_slice(slot[3:0], {14{8'h3C}} ^ 112'(slot));
    end
    return {slice[127:120], slice[127:120], slice};
  endfunction

  always @(posedge rx_clk) begin
    phy_slot <= phy_slot + 10'd1;
  end

  // Present each word half a cycle after the edge, as the PHY does some time after its clock
  always @(negedge rx_clk) begin
    case (phy_mode)
      PHY_FRAMES: phy_rx_data = frame_word(phy_slot);
      PHY_CONSTANT: phy_rx_data = {CONSTANT_SLICE[127:120], CONSTANT_SLICE[127:120], CONSTANT_SLICE};
      default: phy_rx_data = {phy_spare_byte, phy_spare_byte, 128'd0};
    endcase
  end

  // Write pointer: count its steps and note the time of the edge that made its last change
  int  pointer_changes = 0;
  real pointer_changed = 0.0;
  logic [EB_PW-1:0] pointer_last = '0;

  always @(negedge rx_clk) begin
    if (eb_wr_ptr_gray !== pointer_last) begin
      pointer_changes++;
      pointer_changed = $realtime - real'(rx_period_fs) * 0.5e-6;
      pointer_last = eb_wr_ptr_gray;
    end
  end

  function automatic int pointer_index(input logic [EB_PW-1:0] code);
    return int'(xdb_pkg::eb_ungray(code));
  endfunction

  // Waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Ring access to the partition, which is node 0, so a word comes back one ring cycle after it went in
  task automatic ring_access(input logic write, input int index, input logic [31:0] value, output logic [31:0] result);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = {4'd0, 12'(index)};
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!(ring_out_valid && ring_out_addr == {4'hF, 12'(index)}) && waited < 8) begin
      @(posedge ring_clk);
      waited++;
    end
    if (waited >= 8) begin
      errors++;
      $display("%0t ERROR ring access to index %h never came back", $realtime, index);
      result = '0;
    end else begin
      result = ring_out_data;
    end
  endtask

  task automatic ring_read(input int index, output logic [31:0] value);
    ring_access(1'b0, index, 32'd0, value);
  endtask

  task automatic ring_write(input int index, input logic [31:0] value);
    logic [31:0] unused;
    ring_access(1'b1, index, value, unused);
  endtask

  // A read that must show the live value waits until a refresh has passed: a snapshot is at most six ring
  // cycles old
  task automatic ring_expect(input int index, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    wait_ring(8);
    ring_read(index, value);
    if ((value & mask) !== (expected & mask)) begin
      errors++;
      $display("%0t ERROR %s: index %h reads %h, expected %h under mask %h", $realtime, what, index, value, expected,
               mask);
    end else begin
      $display("%0t %s: index %h reads %h", $realtime, what, index, value);
    end
  endtask

  // Change every reset pin on a falling edge of its own clock, so that the rising edge after it is edge 1
  task automatic start_clocks();
    core_period_fs = longint'(period_ns * 1.0e6);
    rx_period_fs = longint'(period_ns * 1.0e6 / (1.0 + 300.0e-6));
    rx_period_fs -= rx_period_fs % 4;
    ring_period_fs = 5 * core_period_fs;
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_core(20);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring(4);
  endtask

  task automatic release_all();
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    wait_core(3);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(4);
  endtask

  // Start a training as the top does and wait for the partition's alignment
  task automatic train(input string what);
    int waited;
    @(negedge core_clk);
    eb_train_req = 1'b1;
    waited = 0;
    wait_core(4);
    while (!eb_aligned && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    if (!eb_aligned) begin
      errors++;
      $display("%0t ERROR no alignment %0d cycles after %s", $realtime, waited, what);
    end else begin
      $display("%0t aligned %0d cycles after %s, pointer at index %0d", $realtime, waited, what,
               pointer_index(eb_wr_ptr_gray));
    end
    if (pointer_index(eb_wr_ptr_gray) != 1) begin
      errors++;
      $display("%0t ERROR pointer at index %0d after the alignment, where the write side holds at 1", $realtime,
               pointer_index(eb_wr_ptr_gray));
    end
  endtask

  // The top's first read takes the marker at entry 0 and releases the writes
  task automatic first_read();
    @(negedge core_clk);
    eb_rd_en = 1'b1;
    eb_rd_addr = '0;
    eb_rd_slot = '0;
    eb_rd_skip = 1'b0;
    @(negedge core_clk);
    eb_rd_en = 1'b0;
    if (rx_slice_data !== '1) begin
      errors++;
      $display("%0t ERROR the first read gave %h, not the marker", $realtime, rx_slice_data);
    end
  endtask

  // In a cycle that follows no read the read path holds its data and shows no CRC or SKIP result, while the
  // writes change the entry at the read address
  task automatic check_read_path_idle(input string when);
    logic [111:0] held;
    int moved;
    held = rx_slice_data;
    moved = 0;
    repeat (36) begin
      @(negedge core_clk);
      if (rx_slice_data !== held || rx_slice_crc_ok || rx_slice_skip_ok) begin
        moved++;
      end
    end
    if (moved != 0) begin
      errors++;
      $display("%0t ERROR the read outputs changed in %0d of 36 cycles without a read %s", $realtime, moved, when);
    end
  endtask

  // After the first read the receive domain writes again from frame position 2, within two frames
  task automatic check_writing(input string when);
    int changes;
    wait_rx(80);
    changes = pointer_changes;
    wait_rx(48);
    if (pointer_changes - changes < 47) begin
      errors++;
      $display("%0t ERROR the pointer stepped %0d times in 48 rx_clk cycles %s", $realtime, pointer_changes - changes,
               when);
    end
    check_read_path_idle(when);
  endtask

  // Core reset: the receive domain stops writing before the next word in frame position 2, and its pointer rests
  // on the word in frame position 1 until the next training start
  task automatic run_core_reset();
    real fallen;
    real stop_by;
    int changes;
    logic [EB_PW-1:0] rested;
    start_clocks();
    reset_all();
    phy_mode = PHY_FRAMES;
    release_all();
    train("the first training start");
    first_read();
    @(negedge core_clk);
    eb_train_req = 1'b0;
    check_writing("after the first read");

    // Hold the core reset over two frames. The reset takes effect at core edge 3, the first-read flag crosses in
    // two rx_clk cycles, and the next word in frame position 2 follows within 32.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fallen = $realtime;
    stop_by = fallen + 3.0 * period_ns + 36.0 * real'(rx_period_fs) * 1.0e-6;
    changes = pointer_changes;
    wait_core(80);
    $display("%0t core reset held: the pointer stepped %0d times, the last %0.1f ns after the reset pin fell",
             $realtime, pointer_changes - changes, pointer_changed - fallen);
    if (pointer_changed > stop_by) begin
      errors++;
      $display("%0t ERROR the pointer still stepped %0.1f ns after the core reset pin fell", $realtime,
               pointer_changed - fallen);
    end
    rested = eb_wr_ptr_gray;
    if (pointer_index(rested) % 8 != 1) begin
      errors++;
      $display("%0t ERROR the pointer rests at index %0d, not on a word in frame position 1", $realtime,
               pointer_index(rested));
    end

    // The writes stay held after the reset until a training start and the first read after it
    @(negedge core_clk);
    core_rst_n = 1'b1;
    changes = pointer_changes;
    wait_core(100);
    if (pointer_changes != changes || eb_wr_ptr_gray !== rested) begin
      errors++;
      $display("%0t ERROR the pointer moved %0d times after the core reset and before a training start", $realtime,
               pointer_changes - changes);
    end
    if (eb_rx_in_reset) begin
      errors++;
      $display("%0t ERROR eb_rx_in_reset high after a core reset alone", $realtime);
    end
    train("the training start after the core reset");
    first_read();
    @(negedge core_clk);
    eb_train_req = 1'b0;
    check_writing("after the first read that follows the core reset");
  endtask

  // Read entry 0 in every core cycle, as the top would at a SKIP slot or at any other slot, for a count of cycles
  task automatic read_entry(input logic skip, input logic [3:0] slot, input int cycles);
    @(negedge core_clk);
    eb_rd_en = 1'b1;
    eb_rd_addr = '0;
    eb_rd_slot = slot;
    eb_rd_skip = skip;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    eb_rd_en = 1'b0;
    eb_rd_skip = 1'b0;
  endtask

  // Counters: a fault in every core cycle takes SKIP_FAULTS and then CRC_ERRORS to 0xFFFF, where each stops
  task automatic run_counters();
    logic [15:0] syndrome;
    logic [3:0]  slot;
    start_clocks();
    reset_all();
    phy_mode = PHY_FRAMES;
    release_all();
    train("the training start");

    // Fill every entry with a word that is neither a SKIP slice nor a good slice, and stop the training so that
    // the counters count
    phy_mode = PHY_CONSTANT;
    first_read();
    @(negedge core_clk);
    eb_train_req = 1'b0;
    wait_rx(128);
    syndrome = CONSTANT_SLICE[127:112] ^ tb_crc(4'd0, CONSTANT_SLICE[111:0]) ^ tb_crc(4'd0, 112'd0);
    slot = 4'd0;
    while (tb_crc(slot, 112'd0) == syndrome) begin
      slot++;
    end

    // Count each SKIP fault once, up to 0xFFFF, and no CRC error at SKIP slots
    read_entry(1'b1, slot, 1000);
    ring_expect(SLICE_SKIP_FAULTS, '1, 32'd1000, "SKIP faults after 1,000 bad SKIP slots");
    ring_expect(SLICE_CRC_ERRORS, '1, 32'd0, "CRC errors after reads at SKIP slots alone");
    read_entry(1'b1, slot, 65534 - 1000);
    ring_expect(SLICE_SKIP_FAULTS, '1, 32'hFFFE, "SKIP faults one short of the top");
    read_entry(1'b1, slot, 1);
    ring_expect(SLICE_SKIP_FAULTS, '1, 32'hFFFF, "SKIP faults at the top");
    read_entry(1'b1, slot, 1000);
    ring_expect(SLICE_SKIP_FAULTS, '1, 32'hFFFF, "SKIP faults 1,000 faults past the top");
    ring_write(SLICE_SKIP_FAULTS, 32'd0);
    ring_expect(SLICE_SKIP_FAULTS, '1, 32'd0, "SKIP faults after a clear");
    read_entry(1'b1, slot, 3);
    ring_expect(SLICE_SKIP_FAULTS, '1, 32'd3, "SKIP faults counted again after the clear");

    // The same for CRC errors at other slots
    read_entry(1'b0, slot, 65534);
    ring_expect(SLICE_CRC_ERRORS, '1, 32'hFFFE, "CRC errors one short of the top");
    read_entry(1'b0, slot, 1);
    ring_expect(SLICE_CRC_ERRORS, '1, 32'hFFFF, "CRC errors at the top");
    read_entry(1'b0, slot, 1000);
    ring_expect(SLICE_CRC_ERRORS, '1, 32'hFFFF, "CRC errors 1,000 errors past the top");
    ring_expect(SLICE_SKIP_FAULTS, '1, 32'd3, "SKIP faults after reads at other slots alone");
  endtask

  // Spare capture bank: a map that selects a spare takes the word of its load cycle from the bank, never the
  // word that the bank held since the receive reset. The bank takes 0xFF on both spares in the reset and is held
  // after it, while the data lanes carry zeros. No lane shows a marker after the reset, so the search must find
  // none even once lane 15 moves onto spare 16.
  task automatic run_spare_load();
    logic [31:0] value;
    start_clocks();
    phy_mode = PHY_ZERO;
    phy_spare_byte = 8'hFF;
    reset_all();
    ring_write(RX_REPAIR, 32'h00000023);
    ring_expect(RX_REPAIR, '1, 32'h80000023, "receive map with lane 3 failed");
    release_all();
    wait_rx(6);
    phy_spare_byte = 8'h00;
    wait_core(40);
    @(negedge core_clk);
    eb_train_req = 1'b1;
    wait_core(300);
    ring_expect(LANE_STATUS, '1, 32'd0, "lanes found on zeros after a map load onto spare 16");
    ring_expect(SLICE_STATUS, 32'h70, 32'h10, "receive state on zeros after the map load");

    // Frames on every lane: all 16 logical lanes align, lane 15 on spare 16
    @(negedge core_clk);
    eb_train_req = 1'b0;
    phy_mode = PHY_FRAMES;
    wait_core(20);
    train("a training start with lane 3 failed");
    ring_expect(LANE_STATUS, '1, 32'h0000FFFF, "lanes found with lane 3 failed");
    for (int n = 0; n < 4; n++) begin
      ring_expect(DESKEW_FOUND + n, '1, 32'd0, $sformatf("offsets of lanes %0d to %0d", 4 * n, 4 * n + 3));
    end
    first_read();
    @(negedge core_clk);
    eb_train_req = 1'b0;
    check_writing("after the first read with lane 3 failed");
  endtask

  // Run selection
  initial begin
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    phy_rx_data = '0;
    eb_rd_en = 1'b0;
    eb_rd_addr = '0;
    eb_rd_slot = '0;
    eb_rd_skip = 1'b0;
    eb_train_req = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "core_reset";
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      period_ns = 1.0;
    end
    $display("partition run %s, core period %0.3f ns", test_name, period_ns);

    case (test_name)
      "core_reset": run_core_reset();
      "counters": run_counters();
      "spare_load": run_spare_load();
      default: begin
        start_clocks();
        errors++;
        $display("ERROR unknown run %s", test_name);
      end
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    wait (core_period_fs > 0);
    repeat (watchdog_cycles) @(posedge core_clk);
    $display("%0t ERROR watchdog: run %s did not finish in %0d cycles", $realtime, test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
