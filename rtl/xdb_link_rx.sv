// Link receive stage

module xdb_link_rx
  import xdb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    rx_valid,
  input  logic                    rx_skip_slot,
  // Only the header and the training fields of slice 0 are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PAYLOAD_BITS-1:0] rx_slice_data0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]              rx_crc_ok,
  input  logic [3:0]              rx_skip_ok,

  input  logic                    link_up,
  input  logic                    link_up_pulse,
  input  logic                    fresh_restart,
  input  logic                    nak_sent,

  output logic                    rx_accept,
  output logic [SEQ_BITS-1:0]     rx_expected,
  output logic                    partner_up,
  output logic                    nak_pending,

  output logic                    ack_valid,
  output logic [SEQ_BITS-1:0]     ack_value,
  output logic                    nak_valid,
  output logic [SEQ_BITS-1:0]     nak_value,
  output logic [2:0]              credit_in,

  output logic                    train_seen,
  output logic                    train_aligned,
  output logic                    train_fresh,
  output logic                    train_up,
  output logic [1:0]              train_session,
  output logic [1:0]              train_echo,
  output logic                    train_fresh_echo,
  output logic [9:0]              train_free,
  output logic                    other_seen,
  output logic                    retrain_seen,

  output logic                    crc_error,
  output logic                    seq_drop,
  output logic                    skip_fault
);

  logic [2:0]          flit_type;
  logic [2:0]          flit_credit;
  logic [SEQ_BITS-1:0] flit_number;
  logic                flit_slot;
  logic                good;
  logic                failed;
  logic                is_train;
  logic                active;
  logic                seen_up;
  logic [SEQ_BITS-1:0] distance;
  logic                in_order;
  logic                copy;

  logic                waiting;
  logic [SEQ_BITS-1:0] rx_incoming;
  logic [8:0]          nak_timer;

  // Decode the header
  assign flit_type = rx_slice_data0[15:13];
  assign flit_credit = rx_slice_data0[12:10];
  assign flit_number = rx_slice_data0[9:0];
  assign flit_slot = rx_valid && !rx_skip_slot;
  assign good = flit_slot && (&rx_crc_ok) && flit_type != TYPE_SKIP && flit_type != 3'd7;
  assign failed = flit_slot && !good;
  assign is_train = flit_type == TYPE_TRAIN;

  // Failed flits and up flags from the partner's last frames are ignored until it is seen up
  assign active = link_up && !link_up_pulse;
  assign seen_up = partner_up || (good && !is_train);

  // Classify a sequenced flit against the expected number
  assign distance = rx_incoming - rx_expected;
  assign in_order = (distance == '0);
  assign copy = (distance >= SEQ_BITS'(1024 - WINDOW));

  // Check the sequence and decide the ack or NAK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_expected <= '0;
      rx_incoming <= '0;
      waiting <= 1'b1;
      partner_up <= 1'b0;
      nak_pending <= 1'b0;
      nak_timer <= '0;
      rx_accept <= 1'b0;
      ack_valid <= 1'b0;
      nak_valid <= 1'b0;
      credit_in <= '0;
      retrain_seen <= 1'b0;
      crc_error <= 1'b0;
      seq_drop <= 1'b0;
    end else begin
      rx_accept <= 1'b0;
      ack_valid <= 1'b0;
      nak_valid <= 1'b0;
      credit_in <= '0;
      retrain_seen <= 1'b0;
      crc_error <= 1'b0;
      seq_drop <= 1'b0;

      if (nak_sent) begin
        nak_pending <= 1'b0;
      end

      if (!link_up) begin
        partner_up <= 1'b0;
        nak_pending <= 1'b0;
      end else if (link_up_pulse) begin
        waiting <= 1'b1;
        nak_timer <= '0;
        if (fresh_restart) begin
          rx_expected <= '0;
        end
      end else begin
        partner_up <= seen_up;

        // Repeat the NAK while no REPLAY comes
        if (waiting) begin
          nak_timer <= nak_timer + 9'd1;
          if (nak_timer == 9'(TIMER_LIMIT - 1)) begin
            nak_pending <= 1'b1;
          end
        end

        if (failed && partner_up) begin
          crc_error <= 1'b1;
          if (!waiting) begin
            waiting <= 1'b1;
            nak_pending <= 1'b1;
            nak_timer <= '0;
          end
        end

        if (good && seen_up) begin
          case (flit_type)
            TYPE_TRAIN: begin
              retrain_seen <= partner_up || !rx_slice_data0[18];
            end

            TYPE_IDLE: begin
              ack_valid <= 1'b1;
            end

            TYPE_NAK: begin
              nak_valid <= 1'b1;
            end

            TYPE_REPLAY: begin
              rx_incoming <= flit_number;
              waiting <= 1'b0;
            end

            default: begin
              ack_valid <= 1'b1;
              if (waiting) begin
                seq_drop <= 1'b1;
              end else if (in_order) begin
                rx_expected <= rx_expected + 10'd1;
                rx_incoming <= rx_incoming + 10'd1;
                rx_accept <= (flit_type == TYPE_DATA);
                credit_in <= flit_credit;
              end else if (copy) begin
                rx_incoming <= rx_incoming + 10'd1;
                seq_drop <= 1'b1;
              end else begin
                waiting <= 1'b1;
                nak_pending <= 1'b1;
                nak_timer <= '0;
              end
            end
          endcase
        end else if (good && is_train && !rx_slice_data0[18]) begin
          retrain_seen <= 1'b1;
        end
      end
    end
  end

  // Hand the received number to the sender as ack or NAK
  logic [SEQ_BITS-1:0] number_held;

  always_ff @(posedge clk) begin
    number_held <= flit_number;
  end

  assign ack_value = number_held;
  assign nak_value = number_held;

  // Pass TRAIN flits and the first normal flits to training
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_seen <= 1'b0;
      other_seen <= 1'b0;
    end else begin
      train_seen <= good && is_train && !link_up;
      other_seen <= good && !is_train && !link_up;
    end
  end

  always_ff @(posedge clk) begin
    train_aligned <= rx_slice_data0[16];
    train_fresh <= rx_slice_data0[17];
    train_up <= rx_slice_data0[18];
    train_session <= rx_slice_data0[20:19];
    train_echo <= rx_slice_data0[22:21];
    train_fresh_echo <= rx_slice_data0[23];
    train_free <= rx_slice_data0[33:24];
  end

  // Report a SKIP slot that does not hold a SKIP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_fault <= 1'b0;
    end else begin
      skip_fault <= active && rx_valid && rx_skip_slot && !(&rx_skip_ok);
    end
  end

endmodule
