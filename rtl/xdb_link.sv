// Link protocol

module xdb_link
  import xdb_pkg::*;
(
  input  logic                    clk,
  input  logic                    tx_meta_clk,
  input  logic                    rst_n,
  // The link needs neither the test mode nor the metadata of slices 1 to 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    test_mode,

  input  logic                    rx_valid,
  input  logic [SLOT_BITS-1:0]    rx_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    rx_skip_slot,
  input  logic [PAYLOAD_BITS-1:0] rx_slice_data0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PAYLOAD_BITS-1:0] rx_slice_data1,
  input  logic [PAYLOAD_BITS-1:0] rx_slice_data2,
  input  logic [PAYLOAD_BITS-1:0] rx_slice_data3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]              rx_crc_ok,
  input  logic [3:0]              rx_skip_ok,
  input  logic                    rx_aligned,
  input  logic                    rx_fault,
  input  logic [3:0]              eb_rx_in_reset,

  input  logic                    eg_valid,
  input  logic [META_BITS-1:0]    eg_data,
  output logic                    eg_pop,

  input  logic                    rxb_freed,
  input  logic [9:0]              rxb_free_count,
  input  logic                    retrain_request,

  output logic                    rx_accept,
  output logic                    train_active,
  output logic                    eb_train_req,

  output logic [PAYLOAD_BITS-1:0] tx_slice_data0,
  output logic [PAYLOAD_BITS-1:0] tx_slice_data1,
  output logic [PAYLOAD_BITS-1:0] tx_slice_data2,
  output logic [PAYLOAD_BITS-1:0] tx_slice_data3,
  output logic [1:0]              tx_slice_mode,
  output logic [3:0]              tx_slice_slot,
  output logic                    tx_meta_clock_enable,

  output logic                    link_up,
  output logic [2:0]              link_state,
  output logic                    fresh,
  output logic                    partner_fresh,
  output logic [SEQ_BITS-1:0]     tx_seq,
  output logic [SEQ_BITS-1:0]     rx_expected,
  output logic [9:0]              credits,
  output logic                    crc_error,
  output logic                    nak_sent,
  output logic                    replay_started,
  output logic                    skip_fault,
  output logic                    seq_drop
);

  logic                    link_up_pulse;
  logic                    fresh_restart;
  logic                    partner_up;
  logic                    nak_pending;
  logic [9:0]              partner_free;
  logic [9:0]              freed_since_latch;
  logic                    flag_aligned;
  logic                    flag_up;
  logic                    flag_fresh_echo;
  logic [1:0]              session;
  logic [1:0]              partner_session;
  logic [9:0]              advertised_free;

  logic                    ack_valid;
  logic [SEQ_BITS-1:0]     ack_value;
  logic                    nak_valid;
  logic [SEQ_BITS-1:0]     nak_value;
  logic [2:0]              credit_in;

  logic                    train_seen;
  logic                    train_aligned;
  logic                    train_fresh;
  logic                    train_up;
  logic [1:0]              train_session;
  logic [1:0]              train_echo;
  logic                    train_fresh_echo;
  logic [9:0]              train_free;
  logic                    other_seen;
  logic                    retrain_seen;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOT_BITS-1:0]    select_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    select_nak;
  logic                    select_replay;
  logic                    select_resend;
  logic                    select_new;
  logic [HEADER_BITS-1:0]  write_header;
  logic [META_BITS-1:0]    write_meta;

  logic [SEQ_BITS-1:0]     replay_ptr;
  logic                    replay_pending;
  logic                    replay_on;
  logic                    window_open;
  logic [PAYLOAD_BITS-1:0] read_data0;
  logic [PAYLOAD_BITS-1:0] read_data1;
  logic [PAYLOAD_BITS-1:0] read_data2;
  logic [PAYLOAD_BITS-1:0] read_data3;

  xdb_link_train u_train (
    .clk               (clk),
    .rst_n             (rst_n),
    .rx_aligned        (rx_aligned),
    .rx_fault          (rx_fault),
    .eb_rx_in_reset    (eb_rx_in_reset),
    .retrain_request   (retrain_request),
    .rxb_free_count    (rxb_free_count),
    .rxb_freed         (rxb_freed),
    .frame_position    (select_slot[4:0]),
    .train_seen        (train_seen),
    .train_aligned     (train_aligned),
    .train_fresh       (train_fresh),
    .train_up          (train_up),
    .train_session     (train_session),
    .train_echo        (train_echo),
    .train_fresh_echo  (train_fresh_echo),
    .train_free        (train_free),
    .other_seen        (other_seen),
    .partner_up        (partner_up),
    .retrain_seen      (retrain_seen),
    .skip_fault        (skip_fault),
    .link_state        (link_state),
    .link_up           (link_up),
    .link_up_pulse     (link_up_pulse),
    .fresh_restart     (fresh_restart),
    .fresh             (fresh),
    .partner_fresh     (partner_fresh),
    .partner_free      (partner_free),
    .freed_since_latch (freed_since_latch),
    .eb_train_req      (eb_train_req),
    .train_active      (train_active),
    .flag_aligned      (flag_aligned),
    .flag_up           (flag_up),
    .flag_fresh_echo   (flag_fresh_echo),
    .session           (session),
    .partner_session   (partner_session),
    .advertised_free   (advertised_free)
  );

  xdb_link_rx u_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_skip_slot   (rx_skip_slot),
    .rx_slice_data0 (rx_slice_data0),
    .rx_crc_ok      (rx_crc_ok),
    .rx_skip_ok     (rx_skip_ok),
    .link_up        (link_up),
    .link_up_pulse  (link_up_pulse),
    .fresh_restart  (fresh_restart),
    .nak_sent       (select_nak),
    .rx_accept      (rx_accept),
    .rx_expected    (rx_expected),
    .partner_up     (partner_up),
    .nak_pending    (nak_pending),
    .ack_valid      (ack_valid),
    .ack_value      (ack_value),
    .nak_valid      (nak_valid),
    .nak_value      (nak_value),
    .credit_in      (credit_in),
    .train_seen     (train_seen),
    .train_aligned  (train_aligned),
    .train_fresh    (train_fresh),
    .train_up       (train_up),
    .train_session  (train_session),
    .train_echo     (train_echo),
    .train_fresh_echo (train_fresh_echo),
    .train_free     (train_free),
    .other_seen     (other_seen),
    .retrain_seen   (retrain_seen),
    .crc_error      (crc_error),
    .seq_drop       (seq_drop),
    .skip_fault     (skip_fault)
  );

  xdb_replay u_replay (
    .clk            (clk),
    .tx_meta_clk    (tx_meta_clk),
    .rst_n          (rst_n),
    .link_up        (link_up),
    .link_up_pulse  (link_up_pulse),
    .fresh_restart  (fresh_restart),
    .partner_up     (partner_up),
    .ack_valid      (ack_valid),
    .ack_value      (ack_value),
    .nak_valid      (nak_valid),
    .nak_value      (nak_value),
    .select_replay  (select_replay),
    .select_resend  (select_resend),
    .select_new     (select_new),
    .write_header   (write_header),
    .write_meta     (write_meta),
    .tx_seq         (tx_seq),
    .replay_ptr     (replay_ptr),
    .replay_pending (replay_pending),
    .replay_on      (replay_on),
    .window_open    (window_open),
    .replay_started (replay_started),
    .read_data0     (read_data0),
    .read_data1     (read_data1),
    .read_data2     (read_data2),
    .read_data3     (read_data3)
  );

  xdb_link_tx u_tx (
    .clk                  (clk),
    .tx_meta_clk          (tx_meta_clk),
    .rst_n                (rst_n),
    .link_up              (link_up),
    .link_up_pulse        (link_up_pulse),
    .fresh_restart        (fresh_restart),
    .partner_up           (partner_up),
    .flag_aligned         (flag_aligned),
    .flag_up              (flag_up),
    .fresh                (fresh),
    .flag_fresh_echo      (flag_fresh_echo),
    .session              (session),
    .partner_session      (partner_session),
    .advertised_free      (advertised_free),
    .partner_free         (partner_free),
    .freed_since_latch    (freed_since_latch),
    .rx_expected          (rx_expected),
    .nak_pending          (nak_pending),
    .credit_in            (credit_in),
    .rxb_freed            (rxb_freed),
    .eg_valid             (eg_valid),
    .eg_data              (eg_data),
    .eg_pop               (eg_pop),
    .tx_seq               (tx_seq),
    .replay_ptr           (replay_ptr),
    .replay_pending       (replay_pending),
    .replay_on            (replay_on),
    .window_open          (window_open),
    .read_data0           (read_data0),
    .read_data1           (read_data1),
    .read_data2           (read_data2),
    .read_data3           (read_data3),
    .select_replay        (select_replay),
    .select_resend        (select_resend),
    .select_new           (select_new),
    .write_header         (write_header),
    .write_meta           (write_meta),
    .select_slot          (select_slot),
    .select_nak           (select_nak),
    .credits              (credits),
    .tx_slice_data0       (tx_slice_data0),
    .tx_slice_data1       (tx_slice_data1),
    .tx_slice_data2       (tx_slice_data2),
    .tx_slice_data3       (tx_slice_data3),
    .tx_slice_mode        (tx_slice_mode),
    .tx_slice_slot        (tx_slice_slot),
    .tx_meta_clock_enable (tx_meta_clock_enable)
  );

  // Register the NAK event for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_sent <= 1'b0;
    end else begin
      nak_sent <= select_nak;
    end
  end

endmodule
