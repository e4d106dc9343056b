// In-order delivery scoreboard

module xdb_tb_scoreboard #(
  parameter string NAME = "scoreboard"
) (
  input  logic         push_clk,
  input  logic         push,
  input  logic [431:0] push_data,
  input  logic         pop_clk,
  input  logic         pop,
  input  logic [431:0] pop_data,
  input  int           loss_mark,
  output int           pushed,
  output int           errors,
  output int           pending,
  output int           delivered,
  output int           lost
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [431:0] expected [$];
  int           number [$];
  logic [431:0] last_delivered;
  int           found;

  initial begin
    pushed = 0;
    errors = 0;
    pending = 0;
    delivered = 0;
    lost = 0;
    last_delivered = '0;
  end

  always @(posedge push_clk) begin
    if (push) begin
      expected.push_back(push_data);
      number.push_back(pushed);
      pushed++;
    end
    pending = expected.size();
  end

  // A word may be skipped as lost only when it was sent before the loss mark, which the testbench sets around a
  // core reset of either end
  always @(posedge pop_clk) begin
    if (pop) begin
      last_delivered <= pop_data;
      if (expected.size() == 0) begin
        errors++;
        $display("%0t ERROR %s: word %h delivered with nothing outstanding", $realtime, NAME, pop_data[63:0]);
      end else if (expected[0] == pop_data) begin
        void'(expected.pop_front());
        void'(number.pop_front());
        delivered++;
      end else begin
        found = -1;
        for (int i = 1; i < expected.size(); i++) begin
          if (found < 0 && expected[i] == pop_data) begin
            found = i;
          end
        end
        if (found > 0 && number[found - 1] < loss_mark) begin
          lost += found;
          $display("%0t %s: %0d words lost before word %0d", $realtime, NAME, found, delivered);
          for (int i = 0; i <= found; i++) begin
            void'(expected.pop_front());
            void'(number.pop_front());
          end
          delivered++;
        end else begin
          errors++;
          if (found > 0) begin
            $display("%0t ERROR %s: word %0d missing, next word arrived %0d places early", $realtime, NAME, delivered, found);
          end else if (pop_data == last_delivered) begin
            $display("%0t ERROR %s: word %0d delivered twice", $realtime, NAME, delivered - 1);
          end else begin
            $display("%0t ERROR %s: word %h at position %0d is not the next one (%h)", $realtime, NAME,
                     pop_data[63:0], delivered, expected[0][63:0]);
          end
          void'(expected.pop_front());
          void'(number.pop_front());
        end
      end
    end
    pending = expected.size();
  end

endmodule
