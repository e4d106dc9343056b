// Link self-check, two ends back to back

module link_tb;
  import xdb_pkg::*;

  parameter int LINK_DELAY = 60;
  parameter int RUN_CYCLES = 5120;

  logic clk;
  logic rst_n;
  int   cycle;
  int   errors;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // Link word as it leaves one end and reaches the other
  typedef struct packed {
    logic [PAYLOAD_BITS-1:0] data3;
    logic [PAYLOAD_BITS-1:0] data2;
    logic [PAYLOAD_BITS-1:0] data1;
    logic [PAYLOAD_BITS-1:0] data0;
    logic [1:0]              mode;
    logic [SLOT_BITS-1:0]    slot;
  } word_t;

  // Test data of end e, flit n
  // Every sixteenth flit repeats the one before, so that an unchanged word after a gap is also sent.
  function automatic logic [META_BITS-1:0] pattern(input int e, input int n);
    logic [META_BITS-1:0] words;
    logic [31:0] value;
    int base;
    base = (n % 16 == 5) ? n - 1 : n;
    for (int i = 0; i < 14; i++) begin
      value = base * 32'h9E3779B1 + i + (e << 28) + 1;
      if (i < 13) begin
        words[32*i +: 32] = value;
      end else begin
        words[META_BITS-1 -: 16] = value[15:0];
      end
    end
    return words;
  endfunction

  // Per-end stand-ins
  logic                    tx_meta_clk [2];
  logic                    meta_enable [2];
  logic                    enable_latch [2];
  logic                    eg_valid [2];
  logic [META_BITS-1:0]    eg_data [2];
  logic                    eg_pop [2];
  logic                    rxb_freed [2];
  logic [9:0]              rxb_free_count [2];
  logic                    rx_accept [2];
  logic                    train_active [2];
  logic                    eb_train_req [2];
  logic [PAYLOAD_BITS-1:0] tx_data [2][4];
  logic [1:0]              tx_mode [2];
  logic [3:0]              tx_slot [2];
  logic                    link_up [2];
  logic [2:0]              link_state [2];
  logic                    fresh [2];
  logic                    partner_fresh [2];
  logic [SEQ_BITS-1:0]     tx_seq [2];
  logic [SEQ_BITS-1:0]     rx_expected [2];
  logic [9:0]              credits [2];
  logic                    crc_error [2];
  logic                    nak_sent [2];
  logic                    replay_started [2];
  logic                    skip_fault [2];
  logic                    seq_drop [2];

  logic                    rx_valid [2];
  logic                    rx_skip_slot [2];
  logic [SLOT_BITS-1:0]    rx_slot [2];
  logic [PAYLOAD_BITS-1:0] rx_data [2][4];
  logic [3:0]              rx_crc_ok [2];
  logic [3:0]              rx_skip_ok [2];
  logic                    rx_aligned [2];

  logic                    traffic;
  logic                    retrain [2];
  logic                    ingress_on [2];
  logic [3:0]              corrupt [2];
  int                      sent [2];
  int                      received [2];
  int                      used [2];
  int                      count_crc [2];
  int                      count_nak [2];
  int                      count_replay [2];
  int                      count_drop [2];
  int                      count_skip_fault [2];
  int                      slot_errors [2];
  int                      data_errors [2];

  word_t                   line [2][LINK_DELAY];
  word_t                   arriving [2];
  logic [SLOT_BITS-1:0]    output_slot [2];

  for (genvar e = 0; e < 2; e++) begin : g_end

    // Gate the metadata clock as the top's root gate does
    always_latch begin
      if (!clk) begin
        enable_latch[e] = meta_enable[e];
      end
    end
    assign tx_meta_clk[e] = clk & enable_latch[e];

    xdb_link u_link (
      .clk                  (clk),
      .tx_meta_clk          (tx_meta_clk[e]),
      .rst_n                (rst_n),
      .test_mode            (1'b0),
      .rx_valid             (rx_valid[e]),
      .rx_slot              (rx_slot[e]),
      .rx_skip_slot         (rx_skip_slot[e]),
      .rx_slice_data0       (rx_data[e][0]),
      .rx_slice_data1       (rx_data[e][1]),
      .rx_slice_data2       (rx_data[e][2]),
      .rx_slice_data3       (rx_data[e][3]),
      .rx_crc_ok            (rx_crc_ok[e]),
      .rx_skip_ok           (rx_skip_ok[e]),
      .rx_aligned           (rx_aligned[e]),
      .rx_fault             (1'b0),
      .eb_rx_in_reset       (4'd0),
      .eg_valid             (eg_valid[e]),
      .eg_data              (eg_data[e]),
      .eg_pop               (eg_pop[e]),
      .rxb_freed            (rxb_freed[e]),
      .rxb_free_count       (rxb_free_count[e]),
      .retrain_request      (retrain[e]),
      .rx_accept            (rx_accept[e]),
      .train_active         (train_active[e]),
      .eb_train_req         (eb_train_req[e]),
      .tx_slice_data0       (tx_data[e][0]),
      .tx_slice_data1       (tx_data[e][1]),
      .tx_slice_data2       (tx_data[e][2]),
      .tx_slice_data3       (tx_data[e][3]),
      .tx_slice_mode        (tx_mode[e]),
      .tx_slice_slot        (tx_slot[e]),
      .tx_meta_clock_enable (meta_enable[e]),
      .link_up              (link_up[e]),
      .link_state           (link_state[e]),
      .fresh                (fresh[e]),
      .partner_fresh        (partner_fresh[e]),
      .tx_seq               (tx_seq[e]),
      .rx_expected          (rx_expected[e]),
      .credits              (credits[e]),
      .crc_error            (crc_error[e]),
      .nak_sent             (nak_sent[e]),
      .replay_started       (replay_started[e]),
      .skip_fault           (skip_fault[e]),
      .seq_drop             (seq_drop[e])
    );

    // Offer egress flits while traffic runs
    assign eg_valid[e] = traffic;
    assign eg_data[e] = pattern(e, sent[e]);

    always @(posedge clk) begin
      if (!rst_n) begin
        sent[e] <= 0;
      end else if (eg_pop[e]) begin
        sent[e] <= sent[e] + 1;
      end
    end

    // Count the output register's slot, two cycles behind the transmitter's select
    always @(posedge clk) begin
      if (!rst_n) begin
        output_slot[e] <= 10'd1022;
        slot_errors[e] <= 0;
      end else begin
        output_slot[e] <= output_slot[e] + 10'd1;
        if (cycle > 4 && tx_slot[e] != output_slot[e][3:0]) begin
          $display("ERROR: end %0d slot %0d against %0d", e, tx_slot[e], output_slot[e]);
          slot_errors[e] <= slot_errors[e] + 1;
        end
      end
    end

    // Delay line toward the partner: partition input and pin registers, wire, capture and buffer
    always @(posedge clk) begin
      line[e][0].data0 <= tx_data[e][0];
      line[e][0].data1 <= tx_data[e][1];
      line[e][0].data2 <= tx_data[e][2];
      line[e][0].data3 <= tx_data[e][3];
      line[e][0].mode <= tx_mode[e];
      line[e][0].slot <= {output_slot[e][9:4], tx_slot[e]};
      for (int i = 1; i < LINK_DELAY; i++) begin
        line[e][i] <= line[e][i-1];
      end
    end
    assign arriving[1-e] = line[e][LINK_DELAY-1];

    // Align on a marker after each rising training request
    logic train_req_seen;
    always @(posedge clk) begin
      if (!rst_n) begin
        rx_aligned[e] <= 1'b0;
        train_req_seen <= 1'b0;
      end else begin
        train_req_seen <= eb_train_req[e];
        if (eb_train_req[e] && !train_req_seen) begin
          rx_aligned[e] <= 1'b0;
        end else if (eb_train_req[e] && arriving[e].mode == TX_MARKER) begin
          rx_aligned[e] <= 1'b1;
        end
      end
    end

    // Partition outputs: CRC and SKIP checks of the arriving word
    always @(posedge clk) begin
      rx_valid[e] <= rx_aligned[e];
      rx_slot[e] <= arriving[e].slot;
      rx_skip_slot[e] <= (arriving[e].slot == 10'd1023);
      rx_data[e][0] <= arriving[e].data0;
      rx_data[e][1] <= arriving[e].data1;
      rx_data[e][2] <= arriving[e].data2;
      rx_data[e][3] <= arriving[e].data3;
      for (int k = 0; k < 4; k++) begin
        rx_crc_ok[e][k] <= (arriving[e].mode == TX_FLIT) && !corrupt[e][k];
        rx_skip_ok[e][k] <= (arriving[e].mode == TX_SKIP);
      end
    end

    // Receive buffer and ingress
    logic [META_BITS-1:0] rx_meta;
    logic [META_BITS-1:0] expected_meta;
    always @(posedge clk) begin
      rx_meta <= {rx_data[e][3], rx_data[e][2], rx_data[e][1], rx_data[e][0][PAYLOAD_BITS-1:16]};
    end
    assign expected_meta = pattern(1 - e, received[e]);
    assign rxb_free_count[e] = 10'(RXBUF_ENTRIES - used[e]);

    always @(posedge clk) begin
      if (!rst_n) begin
        used[e] <= 0;
        received[e] <= 0;
        rxb_freed[e] <= 1'b0;
        data_errors[e] <= 0;
      end else begin
        rxb_freed[e] <= ingress_on[e] && used[e] > 0;
        used[e] <= used[e] + int'(rx_accept[e]) - int'(ingress_on[e] && used[e] > 0);
        if (rx_accept[e]) begin
          received[e] <= received[e] + 1;
          if (rx_meta != expected_meta) begin
            $display("ERROR: end %0d flit %0d has wrong metadata at cycle %0d", e, received[e], cycle);
            data_errors[e] <= data_errors[e] + 1;
          end
          if (used[e] >= RXBUF_ENTRIES) begin
            $display("ERROR: end %0d receive buffer overrun at cycle %0d", e, cycle);
            data_errors[e] <= data_errors[e] + 1;
          end
        end
      end
    end

    // Count link events
    always @(posedge clk) begin
      if (!rst_n) begin
        count_crc[e] <= 0;
        count_nak[e] <= 0;
        count_replay[e] <= 0;
        count_drop[e] <= 0;
        count_skip_fault[e] <= 0;
      end else begin
        count_crc[e] <= count_crc[e] + int'(crc_error[e]);
        count_nak[e] <= count_nak[e] + int'(nak_sent[e]);
        count_replay[e] <= count_replay[e] + int'(replay_started[e]);
        count_drop[e] <= count_drop[e] + int'(seq_drop[e]);
        count_skip_fault[e] <= count_skip_fault[e] + int'(skip_fault[e]);
      end
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Test sequence
  int start_received [2];
  int rate [2];
  int waited;

  initial begin
    errors = 0;
    rst_n = 1'b0;
    traffic = 1'b0;
    ingress_on[0] = 1'b1;
    ingress_on[1] = 1'b1;
    corrupt[0] = 4'd0;
    corrupt[1] = 4'd0;
    retrain[0] = 1'b0;
    retrain[1] = 1'b0;
    $display("link_tb: one-way delay %0d cycles", LINK_DELAY);
    run(10);
    @(negedge clk);
    rst_n = 1'b1;

    // Bring the link up from reset
    waited = 0;
    while (!(link_up[0] && link_up[1] && g_end[0].u_link.partner_up && g_end[1].u_link.partner_up) && waited < 20000) begin
      run(1);
      waited++;
    end
    if (waited >= 20000) begin
      $display("ERROR: link not up after %0d cycles", waited);
      errors++;
    end else begin
      $display("link_tb: link up at both ends after %0d cycles, fresh restart %0b %0b", waited,
               g_end[0].u_link.fresh_restart, g_end[1].u_link.fresh_restart);
    end
    run(4);
    for (int e = 0; e < 2; e++) begin
      if (link_state[e] != 3'd4 || train_active[e] || fresh[e] || partner_fresh[e]) begin
        $display("ERROR: end %0d state %0d, train_active %0b, fresh %0b, partner_fresh %0b after link-up",
                 e, link_state[e], train_active[e], fresh[e], partner_fresh[e]);
        errors++;
      end
    end
    if (credits[0] != 10'd512 || credits[1] != 10'd512) begin
      $display("ERROR: initial credits %0d %0d, expected 512", credits[0], credits[1]);
      errors++;
    end

    // Sustained traffic both ways
    traffic = 1'b1;
    run(1024);
    start_received[0] = received[0];
    start_received[1] = received[1];
    run(RUN_CYCLES);
    rate[0] = (received[0] - start_received[0]) * 1024 / RUN_CYCLES;
    rate[1] = (received[1] - start_received[1]) * 1024 / RUN_CYCLES;
    $display("FIGURE rx_flits_per_1024_cycles %0d %0d", rate[0], rate[1]);
    if (rate[0] < 1023 || rate[1] < 1023) begin
      $display("ERROR: sustained rate below 1023 per 1024 cycles");
      errors++;
    end

    // Replay after a CRC error toward end 1
    @(negedge clk);
    corrupt[1] = 4'b0100;
    @(negedge clk);
    corrupt[1] = 4'd0;
    run(2000);
    $display("link_tb: after the CRC error: crc errors %0d, NAKs %0d, replays %0d, drops %0d",
             count_crc[1], count_nak[1], count_replay[0], count_drop[1]);
    if (count_crc[1] != 1 || count_nak[1] != 1 || count_replay[0] != 2) begin
      $display("ERROR: expected one CRC error, one NAK and one replay after link-up's");
      errors++;
    end

    // Stall ingress at end 1 until its buffer fills, then release it
    ingress_on[1] = 1'b0;
    run(2000);
    $display("link_tb: ingress stalled: end 1 holds %0d entries, end 0 has %0d credits", used[1], credits[0]);
    if (used[1] != RXBUF_ENTRIES || credits[0] != 10'd0) begin
      $display("ERROR: buffer not full or credits left during the stall");
      errors++;
    end
    ingress_on[1] = 1'b1;
    run(3000);

    // Retrain one end in mid-traffic; both must resume without a fresh restart
    @(negedge clk);
    retrain[0] = 1'b1;
    @(negedge clk);
    retrain[0] = 1'b0;
    run(3000);
    $display("link_tb: after a retrain of end 0: states %0d %0d, fresh restart %0b %0b, replays %0d %0d",
             link_state[0], link_state[1], g_end[0].u_link.fresh_restart, g_end[1].u_link.fresh_restart,
             count_replay[0], count_replay[1]);
    if (!link_up[0] || !link_up[1] || g_end[0].u_link.fresh_restart || g_end[1].u_link.fresh_restart) begin
      $display("ERROR: the link did not resume");
      errors++;
    end

    // Drain and check that every credit came back
    traffic = 1'b0;
    run(3000);
    $display("link_tb: drained: credits %0d %0d, entries held %0d %0d, sent %0d %0d, received %0d %0d",
             credits[0], credits[1], used[0], used[1], sent[0], sent[1], received[1], received[0]);
    if (credits[0] != 10'd512 || credits[1] != 10'd512) begin
      $display("ERROR: credits did not return");
      errors++;
    end
    if (tx_seq[0] != rx_expected[1] || tx_seq[1] != rx_expected[0]) begin
      $display("ERROR: sequence %0d %0d against expected %0d %0d", tx_seq[0], tx_seq[1], rx_expected[1], rx_expected[0]);
      errors++;
    end
    if (received[1] != sent[0] || received[0] != sent[1]) begin
      $display("ERROR: flits lost");
      errors++;
    end
    if (count_skip_fault[0] + count_skip_fault[1] != 0) begin
      $display("ERROR: SKIP faults");
      errors++;
    end

    errors += data_errors[0] + data_errors[1];
    errors += slot_errors[0] + slot_errors[1];
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
