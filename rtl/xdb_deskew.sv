// Lane deskew and training search

module xdb_deskew
  import xdb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  train_req,
  output logic                  train_start,
  output logic                  train_seen,
  input  logic                  cfg_load,
  input  logic                  cfg_done,
  input  logic [3:0]            override_valid,
  input  logic [6*LANES-1:0]    override,

  input  logic [SLICE_BITS-1:0] lanes,
  output logic [SLICE_BITS-1:0] deskewed,
  output logic                  marker,
  input  logic                  eb_aligned,
  input  logic                  read_seen,
  output logic                  lanes_aligned,
  output logic                  in_reset,

  output logic [5*LANES-1:0]    lane_offset,
  output logic [LANES-1:0]      lane_found,
  output logic [LANES-1:0]      lane_fixed,
  output logic [2:0]            state
);

  localparam logic [2:0] ST_LOAD = 3'd0;
  localparam logic [2:0] ST_SEARCH = 3'd1;
  localparam logic [2:0] ST_WORD = 3'd2;
  localparam logic [2:0] ST_MARKER = 3'd3;
  localparam logic [2:0] ST_ALIGNED = 3'd4;

  localparam int LANE_STATE_BITS = 13;
  localparam logic [4:0] RESUME_POSITION = 5'd2;
  localparam logic [3:0] RELEASE_WAIT = 4'd11;

  logic                  train_prev;
  logic [2:0]            state_next;
  logic [5:0]            timer;
  logic                  restart;
  logic                  all_found;
  logic                  all_seen;
  logic                  overflow;
  logic                  word_done;
  logic [4:0]            position;
  logic                  flowing;
  logic                  release_now;
  logic [3:0]            release_count;
  logic                  released;

  logic [SLICE_BITS-1:0] previous;
  logic [SLICE_BITS-1:0] aligned;
  logic [SLICE_BITS-1:0] delay1;
  logic [SLICE_BITS-1:0] delay2;
  logic [SLICE_BITS-1:0] deskew_next;

  logic [2:0]            slip [LANES];
  logic [1:0]            word [LANES];
  logic [LANES-1:0]      found;
  logic [LANES-1:0]      fixed;
  logic [LANES-1:0]      checking;
  logic [3:0]            count [LANES];
  logic [LANES-1:0]      seen;
  logic [LANES-1:0]      seen_now;
  logic [LANES-1:0]      late;

  // Detect a training start on the synchronized request
  assign train_start = rst_n && train_req && !train_prev;
  assign train_seen = train_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_prev <= 1'b0;
      in_reset <= 1'b1;
    end else begin
      train_prev <= train_req;
      in_reset <= 1'b0;
    end
  end

  // Keep the previous raw word for the bit slip
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_previous
    xdb_change_bank #(
      .WIDTH (16),
      .CLEAR (1'b0)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (1'b1),
      .d         (lanes[16*pair +: 16]),
      .q         (previous[16*pair +: 16])
    );
  end

  // Collect the global conditions of the search
  assign all_found = &(found | fixed);
  assign all_seen = &(seen | seen_now);
  assign overflow = |late;
  assign word_done = all_seen && !overflow;

  // Restart the search when the word measurement or the marker wait reaches 64 cycles.
  // The last data word before the partner's zero words can pass for a marker at a wrong slip, and such a lane never
  // completes the measurement. With every slip right the measurement ends within 48 cycles, so the restart may take precedence.
  assign restart = (timer == 6'd63) && ((state == ST_WORD) || (state == ST_MARKER && !eb_aligned && !marker));

  // Step the training state
  always_comb begin
    state_next = state;
    case (state)
      ST_LOAD: begin
        if (cfg_done) begin
          state_next = ST_SEARCH;
        end
      end
      ST_SEARCH: begin
        if (all_found) begin
          state_next = ST_WORD;
        end
      end
      ST_WORD: begin
        if (restart) begin
          state_next = ST_SEARCH;
        end else if (word_done) begin
          state_next = ST_MARKER;
        end
      end
      ST_MARKER: begin
        if (eb_aligned) begin
          state_next = ST_ALIGNED;
        end else if (restart) begin
          state_next = ST_SEARCH;
        end
      end
      default: begin
        state_next = ST_ALIGNED;
      end
    endcase
    if (train_start) begin
      state_next = ST_LOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_SEARCH;
      timer <= '0;
    end else begin
      state <= state_next;
      if (state_next == state && (state == ST_WORD || state == ST_MARKER)) begin
        timer <= timer + 6'd1;
      end else begin
        timer <= '0;
      end
    end
  end

  // Search, measure and hold each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0]                window;
    logic [7:0]                 match;
    logic                       candidate;
    logic [2:0]                 candidate_slip;
    logic [5:0]                 lane_override;
    logic [2:0]                 slip_next;
    logic [1:0]                 word_next;
    logic                       found_next;
    logic                       fixed_next;
    logic                       checking_next;
    logic [3:0]                 count_next;
    logic                       seen_next;
    logic [7:0]                 stream;
    logic [LANE_STATE_BITS-1:0] lane_state;

    assign window = {lanes[8*lane +: 8], previous[8*lane +: 8]};
    assign aligned[8*lane +: 8] = 8'(window >> slip[lane]);
    assign lane_override = override[6*lane +: 6];

    // Find the slip at which the marker ends with zeros after it
    for (genvar offset = 0; offset < 8; offset++) begin : g_match
      assign match[offset] = (window >> offset) == 16'h00FF;
    end

    assign candidate = |match;

    always_comb begin
      candidate_slip = 3'd0;
      for (int offset = 0; offset < 8; offset++) begin
        if (match[offset]) begin
          candidate_slip = 3'(offset);
        end
      end
    end

    // Time the marker against the other lanes, taking a fixed lane after its own word delay
    assign stream = fixed[lane] ? deskew_next[8*lane +: 8] : aligned[8*lane +: 8];

    // Take the last of the fifteen zeros after the marker, because a TRAIN byte can also read 0xFF
    assign seen_now[lane] = checking[lane] && (stream == 8'h00) && (count[lane] == 4'd14);
    assign late[lane] = seen[lane] && !fixed[lane] && (word[lane] == 2'd2);

    always_comb begin
      slip_next = slip[lane];
      word_next = word[lane];
      found_next = found[lane];
      fixed_next = fixed[lane];
      checking_next = checking[lane];
      count_next = count[lane];
      seen_next = seen[lane];
      case (state)
        ST_LOAD: begin
          if (cfg_load && override_valid[lane/4]) begin
            fixed_next = lane_override[5];
            slip_next = lane_override[2:0];
            word_next = lane_override[5] ? lane_override[4:3] : 2'd0;
          end
        end
        ST_SEARCH: begin
          seen_next = 1'b0;
          if (!fixed[lane]) begin
            word_next = 2'd0;
          end else begin
            checking_next = 1'b0;
          end
          if (!fixed[lane] && !found[lane]) begin
            if (!checking[lane]) begin
              if (candidate) begin
                slip_next = candidate_slip;
                checking_next = 1'b1;
                count_next = 4'd0;
              end
            end else if (aligned[8*lane +: 8] != 8'h00) begin
              checking_next = 1'b0;
            end else if (count[lane] == 4'd14) begin
              found_next = 1'b1;
              checking_next = 1'b0;
            end else begin
              count_next = count[lane] + 4'd1;
            end
          end
        end
        ST_WORD: begin
          if (stream == 8'hFF) begin
            checking_next = 1'b1;
            count_next = 4'd0;
          end else if (stream != 8'h00 || seen_now[lane]) begin
            checking_next = 1'b0;
          end else if (checking[lane]) begin
            count_next = count[lane] + 4'd1;
          end
          if (overflow) begin
            seen_next = 1'b0;
            if (!fixed[lane]) begin
              word_next = 2'd0;
            end
          end else if (seen[lane]) begin
            if (!fixed[lane]) begin
              word_next = word[lane] + 2'd1;
            end
          end else if (seen_now[lane]) begin
            seen_next = 1'b1;
          end
        end
        default: begin
        end
      endcase
      if (restart && !fixed[lane]) begin
        found_next = 1'b0;
        checking_next = 1'b0;
      end
      if (train_start && !fixed[lane]) begin
        found_next = 1'b0;
        checking_next = 1'b0;
        word_next = 2'd0;
      end
    end

    xdb_change_bank #(
      .WIDTH (LANE_STATE_BITS),
      .CLEAR (1'b1)
    ) u_state (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (1'b1),
      .d         ({slip_next, word_next, found_next, fixed_next, checking_next, count_next, seen_next}),
      .q         (lane_state)
    );

    assign slip[lane] = lane_state[12:10];
    assign word[lane] = lane_state[9:8];
    assign found[lane] = lane_state[7];
    assign fixed[lane] = lane_state[6];
    assign checking[lane] = lane_state[5];
    assign count[lane] = lane_state[4:1];
    assign seen[lane] = lane_state[0];

    // Delay by whole words after the slip
    always_comb begin
      case (word[lane])
        2'd0:    deskew_next[8*lane +: 8] = aligned[8*lane +: 8];
        2'd1:    deskew_next[8*lane +: 8] = delay1[8*lane +: 8];
        default: deskew_next[8*lane +: 8] = delay2[8*lane +: 8];
      endcase
    end

    assign lane_offset[5*lane +: 5] = {word[lane], slip[lane]};
  end

  // Register the word delay line and the deskewed word
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
    xdb_change_bank #(
      .WIDTH (16),
      .CLEAR (1'b0)
    ) u_delay1 (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (1'b1),
      .d         (aligned[16*pair +: 16]),
      .q         (delay1[16*pair +: 16])
    );

    xdb_change_bank #(
      .WIDTH (16),
      .CLEAR (1'b0)
    ) u_delay2 (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (1'b1),
      .d         (delay1[16*pair +: 16]),
      .q         (delay2[16*pair +: 16])
    );

    xdb_change_bank #(
      .WIDTH (16),
      .CLEAR (1'b0)
    ) u_deskewed (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (1'b1),
      .d         (deskew_next[16*pair +: 16]),
      .q         (deskewed[16*pair +: 16])
    );
  end

  assign marker = &deskewed;

  // Count the frame position of the deskewed word from the marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (state == ST_MARKER && marker) begin
      position <= 5'd1;
    end else begin
      position <= position + 5'd1;
    end
  end

  // Release the writes a fixed time after the first read is seen.
  // The first read is seen here 6 to 8 cycles after the latest partition's marker, and the wait moves the release
  // to 17 to 19 cycles after it, clear of slot 2 in every partition for a module skew up to 8 words.
  always_ff @(posedge clk) begin
    if (!rst_n || train_start || !read_seen) begin
      release_count <= '0;
    end else if (!released) begin
      release_count <= release_count + 4'd1;
    end
  end

  assign released = release_count == RELEASE_WAIT;

  // Hold the writes after the marker and slot 1 until released, then go on from slot 2 of a later frame.
  // Slots 0 to 15 of every training frame are the same, so the buffer then reads as if the marker of that frame had been written,
  // and every partition lands on the same frame even when they aligned on different ones.
  assign release_now = (position == RESUME_POSITION) ? released : flowing;

  always_ff @(posedge clk) begin
    if (!rst_n || train_start) begin
      flowing <= 1'b0;
    end else if (state == ST_MARKER) begin
      flowing <= 1'b1;
    end else begin
      flowing <= release_now;
    end
  end

  assign lanes_aligned = (state == ST_MARKER) || (state == ST_ALIGNED && release_now);
  assign lane_found = found;
  assign lane_fixed = fixed;

endmodule
