// Egress skid buffer smoke bench

module egress_skid_tb;
  import xdb_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 egress_valid = 1'b0;
  logic [META_BITS-1:0] egress_data = '0;
  logic                 egress_ready;
  logic                 eg_valid;
  logic [META_BITS-1:0] eg_data;
  logic                 eg_pop = 1'b0;

  logic [META_BITS-1:0] expected [$];
  int                   valid_percent = 100;
  int                   pop_percent = 100;
  int                   sent = 0;
  int                   taken = 0;
  int                   errors = 0;

  always #1 clk = !clk;

  xdb_egress_skid dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_ready (egress_ready),
    .eg_valid     (eg_valid),
    .eg_data      (eg_data),
    .eg_pop       (eg_pop)
  );

  // Drive the port and the link side at random rates
  always @(posedge clk) begin
    if (rst_n && egress_valid && egress_ready) begin
      expected.push_back(egress_data);
      sent++;
    end
    if (rst_n && eg_pop && eg_valid) begin
      if (expected.size() == 0 || eg_data !== expected[0]) begin
        $error("word %0d taken out of order", taken);
        errors++;
      end else begin
        void'(expected.pop_front());
      end
      taken++;
    end
    if (!egress_valid || egress_ready) begin
      egress_valid <= $urandom_range(99) < valid_percent;
      for (int i = 0; i < META_BITS / 32 + 1; i++) begin
        egress_data[i*32 +: 32] <= (i == 0) ? sent + 1 : $urandom;
      end
    end
    eg_pop <= $urandom_range(99) < pop_percent;
  end

  task automatic run_phase(input string name, input int cycles, input int valid, input int pop);
    int start;
    valid_percent = valid;
    pop_percent = pop;
    start = taken;
    repeat (cycles) @(posedge clk);
    $display("phase %s: %0d words taken in %0d cycles", name, taken - start, cycles);
  endtask

  initial begin
    int start;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    run_phase("warm", 50, 100, 100);
    start = taken;
    repeat (1024) @(posedge clk);
    $display("FIGURE egress_words_per_1024_cycles %0d", taken - start);
    if (taken - start < 1023) begin
      $error("egress rate below 1023 per 1024 cycles");
      errors++;
    end
    run_phase("random", 4000, 60, 50);
    run_phase("stall", 200, 100, 0);
    run_phase("drain", 200, 0, 100);
    if (expected.size() != 0) begin
      $error("%0d words left in the skid buffer", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS egress_skid: %0d words", taken);
    end else begin
      $display("FAIL egress_skid: %0d errors", errors);
    end
    $finish;
  end

endmodule
