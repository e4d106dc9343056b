// Link training and state

module xdb_link_train
  import xdb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_aligned,
  input  logic        rx_fault,
  input  logic [3:0]  eb_rx_in_reset,
  input  logic        retrain_request,
  input  logic [9:0]  rxb_free_count,
  input  logic        rxb_freed,
  input  logic [4:0]  frame_position,

  input  logic        train_seen,
  input  logic        train_aligned,
  input  logic        train_fresh,
  input  logic        train_up,
  input  logic [1:0]  train_session,
  input  logic [1:0]  train_echo,
  input  logic        train_fresh_echo,
  input  logic [9:0]  train_free,
  input  logic        other_seen,
  input  logic        partner_up,
  input  logic        retrain_seen,
  input  logic        skip_fault,

  output logic [2:0]  link_state,
  output logic        link_up,
  output logic        link_up_pulse,
  output logic        fresh_restart,
  output logic        fresh,
  output logic        partner_fresh,
  output logic [9:0]  partner_free,
  output logic [9:0]  freed_since_latch,
  output logic        eb_train_req,
  output logic        train_active,

  output logic        flag_aligned,
  output logic        flag_up,
  output logic        flag_fresh_echo,
  output logic [1:0]  session,
  output logic [1:0]  partner_session,
  output logic [9:0]  advertised_free
);

  localparam logic [2:0] STATE_START = 3'd0;
  localparam logic [2:0] STATE_ALIGN = 3'd1;
  localparam logic [2:0] STATE_READY = 3'd2;
  localparam logic [2:0] STATE_GOING_UP = 3'd3;
  localparam logic [2:0] STATE_UP = 3'd4;

  localparam int START_CYCLES = 8;
  localparam int ALIGN_SETTLE = 16;
  localparam int TRAIN_TIMEOUT = 4096;

  logic [2:0]  state;
  logic [3:0]  start_count;
  logic [12:0] train_count;
  logic        switch_ready;
  logic        restart;
  logic        any_rx_reset;
  logic        echo_match;
  logic        flags_count;
  logic        fresh_echo_kept;
  logic        settled;

  assign any_rx_reset = |eb_rx_in_reset;
  assign echo_match = (train_echo == session);

  // Take the partner's flags only from its current training
  // The session restarts at 0 after a core reset, so frames of the training that the reset cut short
  // can still match the echo. A fresh end also needs the fresh echo, which shows that the partner has
  // latched its fresh flag and will restart fresh as well.
  assign flags_count = echo_match && (train_fresh_echo || !fresh);

  // Let receive align restart before its status counts again
  assign settled = (train_count >= 13'(ALIGN_SETTLE));

  // Collect the reasons to train again
  always_comb begin
    restart = retrain_request || any_rx_reset;
    if (state == STATE_READY || state == STATE_GOING_UP || state == STATE_UP) begin
      restart = restart || rx_fault;
    end
    if (state == STATE_ALIGN && settled) begin
      restart = restart || rx_fault;
    end
    if (state == STATE_UP) begin
      restart = restart || skip_fault || retrain_seen;
    end
    if (state == STATE_ALIGN || state == STATE_READY || state == STATE_GOING_UP) begin
      restart = restart || (train_count == 13'(TRAIN_TIMEOUT - 1));
    end
  end

  // Step the training state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_START;
      start_count <= '0;
      train_count <= '0;
      switch_ready <= 1'b0;
      session <= '0;
      link_up_pulse <= 1'b0;
      fresh_restart <= 1'b0;
    end else begin
      link_up_pulse <= 1'b0;

      if (state != STATE_UP && state != STATE_START) begin
        train_count <= train_count + 13'd1;
      end

      if (restart && state != STATE_START) begin
        state <= STATE_START;
        start_count <= '0;
        switch_ready <= 1'b0;
        session <= session + 2'd1;
      end else if (restart) begin
        start_count <= '0;
      end else begin
        case (state)
          STATE_START: begin
            if (start_count == 4'(START_CYCLES - 1)) begin
              state <= STATE_ALIGN;
              train_count <= '0;
            end else begin
              start_count <= start_count + 4'd1;
            end
          end

          STATE_ALIGN: begin
            if (rx_aligned && settled) begin
              state <= STATE_READY;
            end
          end

          STATE_READY: begin
            if (train_seen && train_aligned && flags_count) begin
              state <= STATE_GOING_UP;
            end
          end

          STATE_GOING_UP: begin
            if (train_seen && train_up && flags_count) begin
              switch_ready <= 1'b1;
            end else if (train_seen && !train_up) begin
              switch_ready <= 1'b0;
            end else if (other_seen) begin
              switch_ready <= 1'b1;
            end

            // Switch so that the first normal flit takes slot 0 of a frame
            if (switch_ready && frame_position == 5'd31) begin
              state <= STATE_UP;
              switch_ready <= 1'b0;
              link_up_pulse <= 1'b1;
              fresh_restart <= fresh || partner_fresh;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // Latch the partner's report until link-up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_fresh <= 1'b0;
      partner_session <= '0;
      partner_free <= '0;
    end else begin
      if (state == STATE_GOING_UP && switch_ready && frame_position == 5'd31 && !restart) begin
        partner_fresh <= 1'b0;
      end else if (train_seen && state != STATE_UP) begin
        partner_fresh <= partner_fresh || train_fresh;
      end

      if (train_seen && state != STATE_UP) begin
        partner_session <= train_session;
        if (train_aligned) begin
          partner_free <= train_free;
        end
      end
    end
  end

  // Keep the fresh echo of the last frame for the TRAIN flit built after the switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_echo_kept <= 1'b0;
    end else if (state == STATE_GOING_UP && switch_ready && frame_position == 5'd31 && !restart) begin
      fresh_echo_kept <= partner_fresh;
    end
  end

  // Keep fresh until the partner is seen up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (state == STATE_UP && partner_up) begin
      fresh <= 1'b0;
    end
  end

  // Latch the free entries when training starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advertised_free <= '0;
      freed_since_latch <= '0;
    end else if (state == STATE_START) begin
      advertised_free <= rxb_free_count;
      freed_since_latch <= '0;
    end else if (rxb_freed && freed_since_latch != 10'(RXBUF_ENTRIES)) begin
      freed_since_latch <= freed_since_latch + 10'd1;
    end
  end

  // Drive the partitions' request from a register, because they synchronize it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eb_train_req <= 1'b0;
    end else begin
      eb_train_req <= (state == STATE_ALIGN || state == STATE_READY || state == STATE_GOING_UP);
    end
  end

  // Rise with the request, so that receive align restarts at every training
  assign train_active = eb_train_req;

  assign link_state = state;
  assign link_up = (state == STATE_UP);
  // Keep the flags set in UP, because the last TRAIN flit selected before the switch is built after it
  assign flag_aligned = (state == STATE_READY || state == STATE_GOING_UP || state == STATE_UP);
  assign flag_up = (state == STATE_GOING_UP || state == STATE_UP);
  assign flag_fresh_echo = (state == STATE_UP) ? fresh_echo_kept : partner_fresh;

endmodule
