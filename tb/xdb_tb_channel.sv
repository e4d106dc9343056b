// PHY channel model of one link module

module xdb_tb_channel (
  input  logic         clk,
  input  logic [143:0] tx_word,
  input  int           word_delay,
  input  logic [89:0]  lane_delay_ui,
  input  logic [17:0]  failed_lanes,
  input  logic [143:0] flip_mask,
  input  logic         flip,
  input  logic [31:0]  flip_tag,
  input  logic [31:0]  tx_tag,
  output logic [143:0] rx_word,
  output logic [31:0]  rx_tag
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINE = 256;

  logic [143:0] line [LINE];
  logic [31:0]  tag_line [LINE];
  logic [143:0] history [4];
  logic [31:0]  tag_history [4];
  logic [143:0] skewed;
  logic [159:0] noise;
  logic [143:0] word_out;
  logic [31:0]  tag_out;
  int head;
  int delay;
  int slip;
  int words;
  int last_word;

  initial begin
    for (int i = 0; i < LINE; i++) begin
      line[i] = '0;
      tag_line[i] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      history[i] = '0;
      tag_history[i] = '0;
    end
    head = 0;
    rx_word = '0;
    rx_tag = '0;
    word_out = '0;
    tag_out = '0;
  end

  // Delay whole words, then slip each lane by its own number of unit intervals (bit 0 goes first on the wire)
  always @(posedge clk) begin
    line[head] = tx_word;
    tag_line[head] = tx_tag;
    delay = (word_delay < 0) ? 0 : (word_delay > LINE - 1) ? LINE - 1 : word_delay;
    for (int i = 3; i > 0; i--) begin
      history[i] = history[i-1];
      tag_history[i] = tag_history[i-1];
    end
    history[0] = line[(head - delay + LINE) % LINE];
    tag_history[0] = tag_line[(head - delay + LINE) % LINE];
    head = (head + 1) % LINE;
    last_word = 0;

    for (int lane = 0; lane < 18; lane++) begin
      words = int'(lane_delay_ui[5*lane +: 5]) / 8;
      slip = int'(lane_delay_ui[5*lane +: 5]) % 8;
      if (words > 2) begin
        words = 2;
      end
      if (words + int'(slip != 0) > last_word) begin
        last_word = words + int'(slip != 0);
      end
      skewed[8*lane +: 8] = 8'(({history[words][8*lane +: 8], history[words+1][8*lane +: 8]}) >> (8 - slip));
    end

    // Show noise on failed lanes and flip the requested bits, in every word or in the tagged one
    for (int i = 0; i < 5; i++) begin
      noise[32*i +: 32] = (i == 4) ? 32'($urandom & 32'hFFFF) : $urandom;
    end
    for (int lane = 0; lane < 18; lane++) begin
      if (failed_lanes[lane]) begin
        skewed[8*lane +: 8] = noise[8*lane +: 8];
      end
    end
    if (flip && (flip_tag == 32'd0 || flip_tag == tag_history[last_word])) begin
      skewed = skewed ^ flip_mask;
    end
    word_out = skewed;

    // Tag the word whose last bit reaches the pins now
    tag_out = tag_history[last_word];
  end

  // Present the word half a cycle after the edge, as the PHY does some time after its clock
  always @(negedge clk) begin
    rx_word = word_out;
    rx_tag = tag_out;
  end

endmodule
