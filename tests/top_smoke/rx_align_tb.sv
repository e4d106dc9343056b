// Receive alignment smoke bench

`timescale 1ns / 1fs

module rx_align_tb;
  import xdb_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam int  CYCLES = 24000;

  logic                 core_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 train_active = 1'b0;
  logic [EB_PW-1:0]     eb_wr_ptr_gray [SLICES];
  logic [SLICES-1:0]    rx_aligned_flag = '0;
  logic [SLICES-1:0]    aligned_stage1;
  logic [SLICES-1:0]    eb_aligned;
  logic                 eb_rd_en;
  logic [EB_AW-1:0]     eb_rd_addr;
  logic [3:0]           eb_rd_slot;
  logic                 eb_rd_skip;
  logic [SLICES-1:0]       col_en;
  logic [SLICES*EB_AW-1:0] col_addr;
  logic [SLICES*4-1:0]     col_slot;
  logic [SLICES-1:0]       col_skip;
  int col_mismatch = 0;
  assign eb_rd_en = col_en[0];
  assign eb_rd_addr = col_addr[EB_AW-1:0];
  assign eb_rd_slot = col_slot[3:0];
  assign eb_rd_skip = col_skip[0];
  always @(negedge core_clk) begin
    for (int c = 1; c < SLICES; c++) begin
      if (col_en[c] != col_en[0] || (col_en[0] && (col_addr[c*EB_AW +: EB_AW] != col_addr[EB_AW-1:0] || col_slot[c*4 +: 4] != col_slot[3:0] || col_skip[c] != col_skip[0]))) col_mismatch++;
    end
  end
  logic [HEADER_BITS-1:0] rx_header;
  logic [SLICES-1:0]    rx_crc_ok;
  logic                 rx_valid;
  logic [SLOT_BITS-1:0] rx_slot;
  logic                 rx_skip_slot;
  logic                 rx_aligned;
  logic                 rx_fault;

  // Each module writes partner slot numbers into its own buffer on its own receive clock
  logic                 rx_clk [SLICES];
  int                   word_delay [SLICES];
  int                   align_after [SLICES];
  real                  phase [SLICES];
  real                  rx_period;
  int                   ppm;
  int                   skew;
  logic [SLOT_BITS-1:0] buffer [SLICES][EB_DEPTH];
  logic [SLOT_BITS-1:0] read_word [SLICES];
  logic                 read_skip_flag;
  logic [3:0]           read_slot_bits;

  int errors = 0;
  int reads = 0;
  int skips_dropped = 0;
  int skips_read = 0;
  int bubbles = 0;
  int last_slot = -1;
  int faults = 0;
  bit split;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  for (genvar k = 0; k < SLICES; k++) begin : g_module
    int edge_count = 0;
    int pointer = 0;
    logic aligning = 1'b0;

    initial begin
      rx_clk[k] = 1'b0;
      #0.001;
      #(phase[k]);
      forever begin
        #(rx_period / 2.0) rx_clk[k] = !rx_clk[k];
      end
    end

    // Write one word per edge once the marker has been found
    always @(posedge rx_clk[k]) begin
      int slot;
      edge_count <= edge_count + 1;
      slot = (edge_count - word_delay[k] + 4096) % 1024;
      if (rx_aligned_flag[k]) begin
        pointer = (pointer + 1) % (2 * EB_DEPTH);
        buffer[k][pointer % EB_DEPTH] <= SLOT_BITS'(slot);
        eb_wr_ptr_gray[k] <= eb_gray(EB_PW'(pointer));
      end else if (train_active && edge_count > align_after[k] && slot % 32 == 0) begin
        pointer = 0;
        buffer[k][0] <= SLOT_BITS'(slot);
        eb_wr_ptr_gray[k] <= eb_gray(EB_PW'(0));
        rx_aligned_flag[k] <= 1'b1;
      end
    end
  end

  // Report alignment into core_clk as the partitions do
  always @(posedge core_clk) begin
    aligned_stage1 <= rx_aligned_flag;
    eb_aligned <= aligned_stage1;
  end

  xdb_rx_align dut (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .eb_wr_ptr_gray_0 (eb_wr_ptr_gray[0]),
    .eb_wr_ptr_gray_1 (eb_wr_ptr_gray[1]),
    .eb_wr_ptr_gray_2 (eb_wr_ptr_gray[2]),
    .eb_wr_ptr_gray_3 (eb_wr_ptr_gray[3]),
    .eb_aligned       (eb_aligned),
    .train_active     (train_active),
    .eb_train_req     (train_active),
    .eb_rd_en         (col_en),
    .eb_rd_addr       (col_addr),
    .eb_rd_slot       (col_slot),
    .eb_rd_skip       (col_skip),
    .rx_header        (rx_header),
    .rx_crc_ok        (rx_crc_ok),
    .rx_valid         (rx_valid),
    .rx_slot          (rx_slot),
    .rx_skip_slot     (rx_skip_slot),
    .rx_aligned       (rx_aligned),
    .rx_fault         (rx_fault)
  );

  // Read the buffers as the partitions do and check slots on the CRC bits
  always @(posedge core_clk) begin
    if (eb_rd_en) begin
      for (int k = 0; k < SLICES; k++) begin
        read_word[k] <= buffer[k][eb_rd_addr];
      end
      read_slot_bits <= eb_rd_slot;
      read_skip_flag <= eb_rd_skip;
    end
  end

  always_comb begin
    rx_header = {TYPE_TRAIN, 3'd0, read_word[0]};
    for (int k = 0; k < SLICES; k++) begin
      rx_crc_ok[k] = (read_word[k][3:0] == read_slot_bits) && (read_word[k][4:0] >= 5'd16) && (read_word[k] != 10'd1023);
    end
  end

  // Check every word handed to the link
  always @(posedge core_clk) begin
    if (rst_n && rx_valid && reads < 16 && rx_slot[4:0] < 5'd16) begin
      // The earliest module may already have overwritten the marker and the first ZERO words, which carry nothing
      reads++;
    end else if (rst_n && rx_valid) begin
      reads++;
      for (int k = 1; k < SLICES; k++) begin
        if (read_word[k] !== read_word[0]) begin
          $error("modules disagree at read %0d: module 0 slot %0d, module %0d slot %0d", reads, read_word[0], k, read_word[k]);
          errors++;
        end
      end
      if (read_word[0][3:0] !== read_slot_bits) begin
        $error("slot bits %0d do not match word slot %0d", read_slot_bits, read_word[0]);
        errors++;
      end
      if (rx_aligned) begin
        if (rx_slot !== read_word[0]) begin
          $error("rx_slot %0d for word slot %0d", rx_slot, read_word[0]);
          errors++;
        end
        if (rx_skip_slot !== (read_word[0] == 10'd1023) || read_skip_flag !== rx_skip_slot) begin
          $error("SKIP flag wrong at slot %0d", read_word[0]);
          errors++;
        end
      end
      if (last_slot >= 0) begin
        int step;
        step = (int'(read_word[0]) - last_slot + 1024) % 1024;
        if (step == 2 && (last_slot + 1) % 1024 == 1023) begin
          skips_dropped++;
        end else if (step == 2 && (last_slot + 1) % 32 >= 1 && (last_slot + 1) % 32 <= 14 && reads < 40) begin
          // ZERO words are dropped during the first frame to reach the lowest fill
        end else if (step != 1) begin
          $error("slot %0d follows slot %0d", read_word[0], last_slot);
          errors++;
        end
      end
      if (read_word[0] == 10'd1023) begin
        skips_read++;
      end
      last_slot = int'(read_word[0]);
    end else if (rst_n && dut.running) begin
      bubbles++;
    end
    if (rst_n && rx_fault) begin
      faults++;
    end
  end

  initial begin
    if (!$value$plusargs("ppm=%d", ppm)) begin
      ppm = 0;
    end
    if (!$value$plusargs("skew=%d", skew)) begin
      skew = EB_DEPTH - 4;
    end
    rx_period = CORE_PERIOD * (1.0 - ppm * 1.0e-6);
    word_delay[0] = 0;
    word_delay[1] = skew;
    word_delay[2] = skew / 2;
    word_delay[3] = 1;
    for (int k = 0; k < SLICES; k++) begin
      phase[k] = $urandom_range(999) / 1000.0;
      align_after[k] = 140;
      eb_wr_ptr_gray[k] = '0;
    end
    // Let module 0 find an earlier marker than the others to check that the split is reported
    split = $test$plusargs("split");
    if (split) begin
      align_after[0] = 100;
    end
    $display("rx_align: ppm %0d, module skew %0d words, depth %0d%s", ppm, skew, EB_DEPTH, split ? ", module 0 a frame early" : "");

    repeat (5) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    train_active = 1'b1;

    fork
      wait (rx_aligned || (split && rx_fault));
      repeat (2000) @(posedge core_clk);
    join_any
    disable fork;
    if (split) begin
      if (rx_fault && !rx_aligned) begin
        $display("PASS rx_align split frames reported");
      end else begin
        $display("FAIL rx_align split frames not reported");
      end
      $finish;
    end
    if (!rx_aligned) begin
      $display("FAIL rx_align: no alignment");
      $finish;
    end
    $display("aligned after %0d reads, slot %0d", reads, rx_slot);
    repeat (CYCLES) @(posedge core_clk);

    $display("%0d words read, %0d bubbles, %0d SKIPs dropped, %0d SKIPs read, %0d cycles with rx_fault", reads, bubbles, skips_dropped, skips_read, faults);
    if (faults != 0) begin
      $error("fill fault raised");
      errors++;
    end
    if (skips_dropped + skips_read < CYCLES / 1024 - 1) begin
      $error("too few SKIP slots seen");
      errors++;
    end
    if (col_mismatch != 0) begin
      $error("partition columns disagree in %0d cycles", col_mismatch);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rx_align ppm %0d", ppm);
    end else begin
      $display("FAIL rx_align ppm %0d: %0d errors", ppm, errors);
    end
    $finish;
  end

endmodule
