// Elastic buffer runs at one depth

`timescale 1ps / 1fs

module eb_case
  import xdb_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int CYCLES = 20000
) (
  input  logic core_clk,
  input  logic go,
  input  logic wrong_rule,
  input  int   margin,
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int PW = $clog2(2 * DEPTH);
  localparam int STATES = 2 * DEPTH;
  localparam int MODULES = 4;
  localparam int LEAD = 16;
  localparam int PHASES = 10;
  localparam real CORE_PERIOD = 1000.0;

  real                         rx_period;
  real                         rx_phase [MODULES];
  int                          word_delay [MODULES];
  logic                        running;
  logic                        run_rst_n;
  logic                        reader_on;
  logic [MODULES-1:0]          rx_clk;
  logic [DEPTH*SLICE_BITS-1:0] entries [MODULES];
  logic [PW-1:0]               pointer [MODULES];
  logic [MODULES-1:0]          aligned;

  logic [PW-1:0]               sync1 [MODULES];
  logic [PW-1:0]               sync2 [MODULES];
  int                          read_index;
  int                          read_slot;
  logic                        sample;
  int                          sample_index;
  int                          sample_slot;
  int                          reads;
  int                          drops;
  int                          bubbles;
  int                          errors;
  int                          worst_fill;
  int                          skew;

  // Word that every module carries in a slot: zeros, the marker at slot 0, SKIP words and numbered data
  function automatic logic [SLICE_BITS-1:0] stream(input int slot, input int module_index);
    if (slot < 0) begin
      return '0;
    end
    if (slot == 0) begin
      return '1;
    end
    if (slot % 1024 == 1023) begin
      return {32'h5C1B_5C1B, 32'(module_index), 32'(slot), 32'h0};
    end
    return {32'hDA7A_0000 | 32'(module_index), 32'(slot), ~32'(slot), 32'(slot * 7 + module_index)};
  endfunction

  // Same cyclic Gray code as the store, back to an index
  function automatic int ungray(input logic [PW-1:0] code);
    logic [PW-1:0] binary;
    binary[PW-1] = code[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    return (int'(binary) - ((1 << (PW - 1)) - DEPTH) + STATES) % STATES;
  endfunction

  function automatic int fill(input logic [PW-1:0] code, input int next_index);
    return (ungray(code) + 1 - next_index + STATES) % STATES;
  endfunction

  // Write side: one store a module, each on its own receive clock
  for (genvar k = 0; k < MODULES; k++) begin : g_module
    logic                  rst_n;
    int                    count;
    logic [SLICE_BITS-1:0] word;

    initial begin
      rx_clk[k] = 1'b0;
    end

    // Number the edges from the clock start, so that the data of every module keeps its phase and word delay
    always begin
      wait (running);
      count = 0;
      #(rx_phase[k]);
      while (running) begin
        rx_clk[k] = 1'b1;
        #(rx_period / 2.0);
        rx_clk[k] = 1'b0;
        count++;
        #(rx_period / 2.0);
      end
    end

    always @(posedge rx_clk[k]) begin
      rst_n <= run_rst_n;
    end

    assign word = stream(count - word_delay[k] - LEAD, k);

    xdb_eb_store #(
      .DEPTH (DEPTH)
    ) u_store (
      .clk           (rx_clk[k]),
      .rst_n         (rst_n),
      .test_mode     (1'b0),
      .start         (1'b0),
      .lanes_aligned (1'b1),
      .marker        (&word),
      .write_data    (word),
      .entries       (entries[k]),
      .wr_ptr_gray   (pointer[k]),
      .aligned       (aligned[k])
    );
  end

  // Read side: synchronize the pointers, follow the latest module, drop a SKIP at fill two or more
  always @(posedge core_clk) begin
    int latest;
    int distance;
    logic [SLICE_BITS-1:0] seen;

    for (int k = 0; k < MODULES; k++) begin
      sync2[k] <= sync1[k];
      sync1[k] <= pointer[k];
    end

    if (!reader_on) begin
      read_index = 0;
      read_slot = 0;
      sample = 1'b0;
    end else begin
      latest = wrong_rule ? 0 : STATES;
      for (int k = 0; k < MODULES; k++) begin
        if (wrong_rule ? fill(sync2[k], read_index) > latest : fill(sync2[k], read_index) < latest) begin
          latest = fill(sync2[k], read_index);
        end
      end
      if (read_slot % 1024 == 1023 && latest >= 2) begin
        sample = 1'b1;
        sample_index = (read_index + 1) % STATES;
        sample_slot = read_slot + 1;
        read_index = (read_index + 2) % STATES;
        read_slot = read_slot + 2;
        drops++;
      end else if (latest >= 1) begin
        sample = 1'b1;
        sample_index = read_index;
        sample_slot = read_slot;
        read_index = (read_index + 1) % STATES;
        read_slot = read_slot + 1;
        reads++;
      end else begin
        sample = 1'b0;
        bubbles++;
      end
    end

    // Check the word the partition samples at the end of the decision cycle
    if (reader_on && sample) begin
      for (int k = 0; k < MODULES; k++) begin
        seen = entries[k][(sample_index % DEPTH)*SLICE_BITS +: SLICE_BITS];
        distance = (ungray(pointer[k]) - sample_index + STATES) % STATES;
        if (distance + 1 > worst_fill) begin
          worst_fill = distance + 1;
        end
        if (distance >= DEPTH) begin
          errors++;
          if (errors <= 3) begin
            $display("eb: depth %0d module %0d slot %0d: index %0d read %0d words behind the writer, overwritten or unwritten", DEPTH, k, sample_slot, sample_index, distance);
          end
        end else if (seen !== stream(sample_slot, k)) begin
          errors++;
          if (errors <= 3) begin
            $display("eb: depth %0d module %0d slot %0d: read %h, expected %h", DEPTH, k, sample_slot, seen, stream(sample_slot, k));
          end
        end
      end
    end
  end

  // Sweep the phase at three frequency offsets
  initial begin
    int offsets [3];
    real base;
    string verdict;
    offsets = '{300, 0, -300};
    done = 1'b0;
    passed = 0;
    failed = 0;
    running = 1'b0;
    run_rst_n = 1'b0;
    reader_on = 1'b0;
    wait (go);
    skew = (DEPTH > margin) ? DEPTH - margin : 0;
    foreach (offsets[o]) begin
      for (int step = 0; step < PHASES; step++) begin
        rx_period = CORE_PERIOD / (1.0 + real'(offsets[o]) * 1.0e-6);
        base = real'(step) * CORE_PERIOD / real'(PHASES);
        rx_phase = '{base, base + 250.0, base + 750.0, base};
        word_delay = '{0, 0, (skew > 0) ? skew - 1 : 0, skew};
        reads = 0;
        drops = 0;
        bubbles = 0;
        errors = 0;
        worst_fill = 0;
        @(posedge core_clk);
        running = 1'b1;
        run_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        run_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        reader_on = 1'b1;
        repeat (CYCLES) @(posedge core_clk);
        reader_on = 1'b0;
        running = 1'b0;
        if (errors == 0 && reads > CYCLES / 2 && aligned == '1) begin
          passed++;
          verdict = "ok";
        end else begin
          failed++;
          verdict = "FAILED";
        end
        $display("eb: depth %0d skew %0d ppm %s%0d phase %0d ps: %0d reads, %0d SKIP drops, %0d bubbles, largest fill %0d of %0d, %0d errors, %s",
                 DEPTH, skew, (offsets[o] > 0) ? "+" : "", offsets[o], int'(base), reads, drops, bubbles, worst_fill, DEPTH, errors, verdict);
        repeat (4) @(posedge core_clk);
      end
    end
    done = 1'b1;
  end

endmodule
