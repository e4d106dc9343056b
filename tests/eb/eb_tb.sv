// Elastic buffer bench

`timescale 1ps / 1fs

module eb_tb;

  logic core_clk;
  logic wrong_rule;
  int margin;
  logic [2:0] go;
  logic [2:0] done;
  int passed [3];
  int failed [3];
  int total_passed;
  int total_failed;

  initial begin
    core_clk = 1'b0;
    forever begin
      #500 core_clk = ~core_clk;
    end
  end

  eb_case #(.DEPTH(6)) u_depth6 (
    .core_clk   (core_clk),
    .go         (go[0]),
    .wrong_rule (wrong_rule),
    .margin     (margin),
    .done       (done[0]),
    .passed     (passed[0]),
    .failed     (failed[0])
  );

  eb_case #(.DEPTH(8)) u_depth8 (
    .core_clk   (core_clk),
    .go         (go[1]),
    .wrong_rule (wrong_rule),
    .margin     (margin),
    .done       (done[1]),
    .passed     (passed[1]),
    .failed     (failed[1])
  );

  eb_case #(.DEPTH(12)) u_depth12 (
    .core_clk   (core_clk),
    .go         (go[2]),
    .wrong_rule (wrong_rule),
    .margin     (margin),
    .done       (done[2]),
    .passed     (passed[2]),
    .failed     (failed[2])
  );

  // Run the depths one after another
  initial begin
    wrong_rule = $test$plusargs("wrong_rule");
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 4;
    end
    $display("eb: module skew EB_DEPTH - %0d words", margin);
    if (wrong_rule) begin
      $display("eb: reading on the earliest module's fill instead of the latest's");
    end
    go = '0;
    for (int depth = 0; depth < 3; depth++) begin
      go[depth] = 1'b1;
      wait (done[depth]);
    end
    total_passed = passed[0] + passed[1] + passed[2];
    total_failed = failed[0] + failed[1] + failed[2];
    $display("eb: %0d passed, %0d failed", total_passed, total_failed);
    if (total_failed == 0) begin
      $display("eb: PASS");
    end else begin
      $display("eb: FAIL");
    end
    $finish;
  end

endmodule
