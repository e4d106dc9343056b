// Receive buffer smoke bench

module rx_buffer_tb;
  import xdb_pkg::*;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    rx_valid = 1'b0;
  logic [PAYLOAD_BITS-1:0] rx_slice_data [SLICES];
  logic                    rx_accept = 1'b0;
  logic                    ingress_valid;
  logic [META_BITS-1:0]    ingress_data;
  logic                    ingress_ready = 1'b0;
  logic                    rxb_freed;
  logic [9:0]              rxb_free_count;
  logic                    meta_clock_enable;
  logic                    core_root_clk;
  logic                    ring_root_clk;
  logic                    rx_meta_clk;
  logic                    tx_meta_clk;
  logic                    core_rst_n_sync;
  logic                    ring_rst_n_sync;

  logic [META_BITS-1:0]    expected [$];
  logic [META_BITS-1:0]    last_meta;
  logic                    last_data;
  int                      outstanding = 0;
  int                      received = 0;
  int                      errors = 0;
  int                      arrival_percent = 100;
  int                      ready_percent = 100;
  int                      gated_edges = 0;
  int                      serial = 0;
  int                      conflicts = 0;

  always #1 clk = !clk;

  xdb_top_clocks u_clocks (
    .core_clk             (clk),
    .ring_clk             (clk),
    .scan_clk             (1'b0),
    .test_mode            (1'b0),
    .core_rst_n           (rst_n),
    .ring_rst_n           (rst_n),
    .rx_meta_clock_enable (meta_clock_enable),
    .tx_meta_clock_enable (1'b0),
    .core_root_clk        (core_root_clk),
    .ring_root_clk        (ring_root_clk),
    .rx_meta_clk          (rx_meta_clk),
    .tx_meta_clk          (tx_meta_clk),
    .core_rst_n_sync      (core_rst_n_sync),
    .ring_rst_n_sync      (ring_rst_n_sync)
  );

  xdb_rx_buffer dut (
    .clk               (core_root_clk),
    .meta_clk          (rx_meta_clk),
    .rst_n             (core_rst_n_sync),
    .test_mode         (1'b0),
    .rx_valid          (rx_valid),
    .rx_slice_data0    (rx_slice_data[0]),
    .rx_slice_data1    (rx_slice_data[1]),
    .rx_slice_data2    (rx_slice_data[2]),
    .rx_slice_data3    (rx_slice_data[3]),
    .rx_accept         (rx_accept),
    .ingress_valid     (ingress_valid),
    .ingress_data      (ingress_data),
    .ingress_ready     (ingress_ready),
    .rxb_freed         (rxb_freed),
    .rxb_free_count    (rxb_free_count),
    .meta_clock_enable (meta_clock_enable)
  );

  always @(posedge rx_meta_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // Count writes that had to wait for a read in their bank
  always @(posedge clk) begin
    if (dut.conflict) begin
      conflicts++;
    end
  end

  // Make a metadata word that tells its own number
  function automatic logic [META_BITS-1:0] make_meta(input int number);
    logic [META_BITS-1:0] word;
    for (int i = 0; i < META_BITS / 32 + 1; i++) begin
      word[i*32 +: 32] = (i == 0) ? number : $urandom;
    end
    return word;
  endfunction

  // Drive one slot each cycle as the partitions and the link would
  always @(posedge clk) begin
    logic [META_BITS-1:0] meta;
    logic                 send;
    logic                 accept_now;

    accept_now = last_data && (outstanding < RXBUF_ENTRIES);
    rx_accept <= accept_now;
    if (accept_now) begin
      expected.push_back(last_meta);
      outstanding = outstanding + 1;
    end
    if (rxb_freed) begin
      outstanding = outstanding - 1;
    end

    send = core_rst_n_sync && ($urandom_range(99) < arrival_percent);
    meta = make_meta(serial);
    rx_valid <= core_rst_n_sync && ($urandom_range(3) != 0 || send);
    rx_slice_data[0] <= {meta[95:0], send ? TYPE_DATA : TYPE_IDLE, 13'd0};
    rx_slice_data[1] <= send ? meta[207:96] : '0;
    rx_slice_data[2] <= send ? meta[319:208] : '0;
    rx_slice_data[3] <= send ? meta[431:320] : '0;
    last_data <= send;
    last_meta <= meta;
    if (send) begin
      serial = serial + 1;
    end

    ingress_ready <= $urandom_range(99) < ready_percent;
  end

  // Check every delivered word in order
  always @(posedge clk) begin
    if (core_rst_n_sync && ingress_valid && ingress_ready) begin
      if (expected.size() == 0) begin
        $error("ingress word with nothing expected");
        errors++;
      end else begin
        if (ingress_data !== expected[0]) begin
          $error("ingress word %0d differs: got %h expected %h", received, ingress_data[31:0], expected[0][31:0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      received++;
    end
  end

  task automatic run_phase(input string name, input int cycles, input int arrivals, input int ready);
    int start_received;
    arrival_percent = arrivals;
    ready_percent = ready;
    start_received = received;
    repeat (cycles) @(posedge clk);
    $display("phase %s: %0d words in %0d cycles, %0d outstanding, free count %0d", name, received - start_received, cycles, outstanding, rxb_free_count);
  endtask

  initial begin
    int start;
    last_data = 1'b0;
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("phase rate: arrivals and ingress_ready every cycle");
    run_phase("warm", 100, 100, 100);
    start = received;
    repeat (1024) @(posedge clk);
    $display("FIGURE ingress_words_per_1024_cycles %0d", received - start);
    if (received - start < 1023) begin
      $error("ingress rate %0d below 1023 per 1024 cycles", received - start);
      errors++;
    end

    run_phase("random", 5000, 70, 50);
    run_phase("toggle", 3000, 100, 90);
    run_phase("fill", 1500, 100, 0);
    if (rxb_free_count != 0) begin
      $error("buffer did not fill: free count %0d", rxb_free_count);
      errors++;
    end
    run_phase("drain", 1500, 0, 100);
    if (rxb_free_count != 10'(RXBUF_ENTRIES) || expected.size() != 0) begin
      $error("buffer did not drain: free count %0d, %0d words left", rxb_free_count, expected.size());
      errors++;
    end

    // Expect the receive metadata clock to stop once idle
    start = gated_edges;
    run_phase("idle", 200, 0, 100);
    $display("gated receive clock edges while idle: %0d", gated_edges - start);
    if (gated_edges != start) begin
      $error("receive metadata clock runs while idle");
      errors++;
    end

    $display("%0d words checked, %0d writes staged behind a read", received, conflicts);
    if (conflicts == 0) begin
      $error("no bank conflict was exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rx_buffer");
    end else begin
      $display("FAIL rx_buffer: %0d errors", errors);
    end
    $finish;
  end

endmodule
