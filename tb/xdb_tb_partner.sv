// Behavioural partner die

module xdb_tb_partner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_clk,

  input  logic [143:0] rx_phy_0,
  input  logic [143:0] rx_phy_1,
  input  logic [143:0] rx_phy_2,
  input  logic [143:0] rx_phy_3,
  output logic [143:0] tx_phy_0,
  output logic [143:0] tx_phy_1,
  output logic [143:0] tx_phy_2,
  output logic [143:0] tx_phy_3,
  output logic [31:0]  tx_tag,

  input  logic [71:0]  tx_failed_next,
  input  logic [71:0]  rx_failed_next,

  input  logic         eg_valid,
  input  logic [431:0] eg_data,
  output logic         eg_ready,
  output logic         in_valid,
  output logic [431:0] in_data,
  input  logic         in_ready,

  input  logic         retrain_request,
  input  logic         hold_acks,
  input  logic         ignore_acks,
  input  logic         inject,
  input  logic [2:0]   inject_type,
  input  logic [1:0]   inject_module,
  input  int           inject_count,
  input  int           round_trip_min,
  input  int           nak_answer_limit,

  output logic [2:0]   link_state,
  output logic         link_up,
  output int           errors
);

  timeunit 1ns;
  timeprecision 1ps;

  import xdb_tb_pkg::*;

  localparam int START = 0;
  localparam int ALIGN = 1;
  localparam int READY = 2;
  localparam int GOING_UP = 3;
  localparam int UP = 4;

  localparam int NORMAL = 0;
  localparam int WAIT_REPLAY = 1;

  // Receive path in the partner's forwarded clock
  logic         rx_restart;
  logic         rx_locked;
  logic         rx_valid;
  logic [9:0]   rx_slot;
  logic [1:0]   rx_kind;
  logic [2:0]   rx_type;
  logic [2:0]   rx_credit;
  logic [9:0]   rx_number;
  logic [431:0] rx_meta;
  logic [7:0]   rx_flags;
  logic [9:0]   rx_free;
  logic [3:0]   rx_crc_ok;
  logic [3:0]   rx_skip_ok;
  logic         rx_good;
  logic [71:0]  rx_failed;
  logic [71:0]  tx_failed;

  typedef struct {
    int           cycle;
    logic [9:0]   slot;
    logic [1:0]   kind;
    logic         good;
    logic [2:0]   flit_type;
    logic [2:0]   credit;
    logic [9:0]   number;
    logic [431:0] meta;
    logic [7:0]   flags;
    logic [9:0]   free;
  } arrival_t;

  arrival_t arrivals [$];
  arrival_t arrival;
  int       receive_cycle = 0;

  xdb_tb_deframer #(.KEEP_COUNT(1'b1)) u_deframer (
    .clk          (rx_clk),
    .restart      (rx_restart),
    .phy_0        (rx_phy_0),
    .phy_1        (rx_phy_1),
    .phy_2        (rx_phy_2),
    .phy_3        (rx_phy_3),
    .failed_lanes (rx_failed),
    .locked       (rx_locked),
    .valid        (rx_valid),
    .slot         (rx_slot),
    .kind         (rx_kind),
    .flit_type    (rx_type),
    .credit       (rx_credit),
    .number       (rx_number),
    .meta         (rx_meta),
    .flags        (rx_flags),
    .free         (rx_free),
    .crc_ok       (rx_crc_ok),
    .skip_ok      (rx_skip_ok),
    .good         (rx_good)
  );

  // Hand every decoded slot to the core clock in order
  always @(posedge rx_clk) begin
    receive_cycle++;
    if (rx_valid) begin
      arrival.cycle = receive_cycle;
      arrival.slot = rx_slot;
      arrival.kind = rx_kind;
      arrival.good = rx_good && (rx_kind == K_SKIP || (rx_type != T_SKIP && rx_type != 3'd7));
      arrival.flit_type = rx_type;
      arrival.credit = rx_credit;
      arrival.number = rx_number;
      arrival.meta = rx_meta;
      arrival.flags = rx_flags;
      arrival.free = rx_free;
      arrivals.push_back(arrival);
    end
  end

  // Link state
  int           state;
  int           state_cycles;
  logic         fresh;
  logic         partner_fresh;
  logic         partner_up;
  logic [1:0]   session;
  logic [1:0]   peer_session;
  logic         switch_ready;
  logic [9:0]   held_ack;
  logic [9:0]   advertised_free;
  logic [9:0]   partner_free;
  int           freed_since_latch;
  int           freed_in_training;

  // Sender state
  logic [9:0]   tx_slot;
  logic [9:0]   tx_seq;
  logic [9:0]   ack_base;
  logic [9:0]   replay_pointer;
  logic         replaying;
  logic         replay_flit_due;
  logic [9:0]   replay_start;
  logic [9:0]   guard_seq;
  int           guard_timer;
  int           progress_timer;
  int           credits;
  int           owed;
  logic [2:0]   stored_type [1024];
  logic [2:0]   stored_credit [1024];
  logic [431:0] stored_meta [1024];
  logic [431:0] egress_queue [$];

  // Receiver state
  int           rx_state;
  logic [9:0]   rx_incoming;
  logic [9:0]   rx_expected;
  logic         nak_pending;
  int           nak_timer;
  logic [431:0] receive_buffer [$];

  // Protocol checks on the design's flits: nothing sequenced before the design can have seen this end up, and a
  // REPLAY soon after every NAK that reached it
  logic         design_training_seen;
  int           up_sent_slot;
  int           left_up_slot;
  int           nak_watch;
  logic [9:0]   last_replay_number;
  int           last_replay_slot;

  // Checks on the design's TRAIN flags: the fresh echo holds from the first TRAIN flit that carries it until the
  // design's link-up, and the up flag of a training follows this end's aligned flag with that training's echo
  int           framed_cycle;
  logic [9:0]   framed_slot;
  logic         echo_held;
  logic         design_session_known;
  logic [1:0]   design_session;
  logic         design_up_shown;
  int           aligned_echo_slot [4];
  int           fresh_aligned_echo_slot [4];
  int           fresh_echo_checks;
  int           up_flag_checks;

  // Event counts
  int           naks_sent;
  int           replays_sent;
  int           replays_by_nak;
  int           replays_by_timer;
  int           crc_errors;
  int           seq_drops;
  int           skip_faults;
  int           retrains;
  int           trainings_since_up;
  int           trainings;
  int           last_up_trainings;
  int           link_ups;
  logic         last_up_fresh;
  int           train_up_sent;
  int           fresh_restarts;
  int           data_sent;
  int           data_received;
  int           credit_flits_sent;
  int           lost_unacked;
  int           slots_sent;
  int           injections_left;
  logic [2:0]   injection_type;
  logic [1:0]   injection_module;

  // Transmit word under construction
  logic [1:0]   out_kind;
  logic [15:0]  out_header;
  logic [431:0] out_meta;
  logic [7:0]   out_flags;
  logic [511:0] out_slices;
  logic [9:0]   seq_sent;
  logic         seq_tagged;

  task automatic take_ack(input logic [9:0] ack);
    if (ignore_acks) begin
      return;
    end
    if (tb_seq_diff(ack, ack_base) > 0 && tb_seq_diff(ack, ack_base) <= tb_seq_diff(tx_seq, ack_base)) begin
      ack_base = ack;
      progress_timer = 0;
    end else if (ack != ack_base) begin
      errors++;
      $display("%0t ERROR partner: ack %0d outside the window %0d to %0d", $realtime, ack, ack_base, tx_seq);
    end
  endtask

  task automatic start_replay(input logic [9:0] from);
    replaying = 1'b1;
    replay_flit_due = 1'b1;
    replay_start = from;
    replay_pointer = from;
    guard_seq = from;
    guard_timer = 256;
    progress_timer = 0;
  endtask

  task automatic enter_training();
    if (state == UP) begin
      retrains++;
      left_up_slot = slots_sent;
    end
    trainings_since_up++;
    trainings++;
    state = START;
    state_cycles = 0;
    session++;
    switch_ready = 1'b0;
    partner_up = 1'b0;
    replaying = 1'b0;
    replay_flit_due = 1'b0;
    nak_pending = 1'b0;
    nak_watch = 0;
  endtask

  task automatic link_up_now();
    link_ups++;
    up_sent_slot = slots_sent;
    last_up_trainings = trainings_since_up;
    trainings_since_up = 0;
    last_up_fresh = fresh || partner_fresh;
    if (fresh || partner_fresh) begin
      fresh_restarts++;
      lost_unacked += tb_seq_diff(tx_seq, ack_base);
      tx_seq = '0;
      ack_base = '0;
      rx_expected = '0;
      rx_incoming = '0;
      credits = int'(partner_free);
      owed = freed_since_latch;
    end else begin
      owed += freed_in_training;
    end
    freed_in_training = 0;

    // Every link-up opens with a REPLAY, and the receiver waits for the partner's
    rx_state = WAIT_REPLAY;
    nak_timer = 0;
    start_replay(ack_base);
    partner_fresh = 1'b0;
    partner_up = 1'b0;
    progress_timer = 0;
    state = UP;
  endtask

  // Failed flit in NORMAL
  task automatic failed_flit();
    if (rx_state == NORMAL) begin
      nak_pending = 1'b1;
      rx_state = WAIT_REPLAY;
      nak_timer = 0;
    end
    crc_errors++;
  endtask

  // The design may send NAK, REPLAY, DATA and CREDIT only once a non-TRAIN flit of this end has reached it, so none
  // can arrive here sooner than a channel round trip after this end came up. Flits sent just before this end left UP,
  // by a retrain or a core reset, can still bring the design up, but only within a round trip of leaving.
  task automatic check_design_order(input arrival_t flit);
    if (flit.kind != K_FLIT || !flit.good) begin
      return;
    end
    if (flit.flit_type == T_TRAIN) begin
      design_training_seen = 1'b1;
    end else if (design_training_seen && (flit.flit_type == T_DATA || flit.flit_type == T_CREDIT ||
                                          flit.flit_type == T_NAK || flit.flit_type == T_REPLAY)) begin
      if (up_sent_slot < 0 || slots_sent - up_sent_slot < round_trip_min ||
          (state != UP && slots_sent - left_up_slot > nak_answer_limit)) begin
        errors++;
        $display("%0t ERROR partner: design sent %s before it could have seen this end up (%0d slots after the switch, %0d after leaving UP)",
                 $realtime, tb_type_name(flit.flit_type), (up_sent_slot < 0) ? -1 : slots_sent - up_sent_slot,
                 slots_sent - left_up_slot);
      end
      design_training_seen = 1'b0;
    end
  endtask

  // The design latches this end's fresh flag until its link-up and sends it back in every TRAIN flit until then,
  // also in the flit that it builds after the switch. Only an unbroken run of the design's frame words, read against
  // this end's slot count, is known to come from one training without a core reset in between.
  task automatic check_fresh_echo(input arrival_t flit);
    logic framed;
    framed = flit.cycle == framed_cycle + 1 && flit.slot == framed_slot + 10'd1;
    if (flit.kind == K_SKIP) begin
      framed = framed && flit.slot == 10'h3FF;
    end else if (flit.slot[4:0] == 5'd0) begin
      framed = framed && flit.kind == K_MARKER;
    end else if (flit.slot[4:0] < 5'd16) begin
      framed = framed && flit.kind == K_ZERO;
    end else begin
      framed = framed && flit.kind == K_FLIT && flit.good && flit.flit_type == T_TRAIN && flit.number == flit.slot;
    end
    framed_cycle = flit.cycle;
    framed_slot = flit.slot;
    if (!framed) begin
      echo_held = 1'b0;
    end
    if (flit.kind == K_FLIT && flit.good && flit.flit_type == T_TRAIN && framed) begin
      if (echo_held) begin
        fresh_echo_checks++;
        if (!flit.flags[F_FRESH_ECHO]) begin
          errors++;
          $display("%0t ERROR partner: design TRAIN flit in slot %0d drops the fresh echo that its training has sent",
                   $realtime, flit.slot);
        end
      end
      echo_held = echo_held || flit.flags[F_FRESH_ECHO];
    end
  endtask

  // The design enters GOING_UP only on an aligned flag that echoes its current session, and while it is fresh with
  // the fresh echo too. This end sends such a flag only once it has seen the design's session, so the design's
  // first up flag of a training can reach it no sooner than a channel round trip after it first sent that flag.
  task automatic check_design_up(input arrival_t flit);
    logic [1:0] design_flit_session;
    int sent;
    if (flit.kind != K_FLIT || !flit.good || flit.flit_type != T_TRAIN) begin
      return;
    end
    design_flit_session = flit.flags[4:3];
    if (!design_session_known || design_flit_session != design_session) begin
      aligned_echo_slot[design_flit_session] = -1;
      fresh_aligned_echo_slot[design_flit_session] = -1;
      design_up_shown = 1'b0;
    end
    design_session_known = 1'b1;
    design_session = design_flit_session;
    if (flit.flags[F_UP] && !design_up_shown) begin
      up_flag_checks++;
      sent = flit.flags[F_FRESH] ? fresh_aligned_echo_slot[design_flit_session] : aligned_echo_slot[design_flit_session];
      if (sent < 0 || slots_sent - sent < round_trip_min) begin
        errors++;
        if (sent < 0) begin
          $display("%0t ERROR partner: design sent its up flag in session %0d (fresh %0d) before this end sent its aligned flag with that echo",
                   $realtime, design_flit_session, flit.flags[F_FRESH]);
        end else begin
          $display("%0t ERROR partner: design sent its up flag in session %0d (fresh %0d) %0d slots after this end first sent its aligned flag with that echo, within the %0d-slot round trip",
                   $realtime, design_flit_session, flit.flags[F_FRESH], slots_sent - sent, round_trip_min);
        end
      end
    end
    design_up_shown = flit.flags[F_UP];
  endtask

  task automatic receive_up(input arrival_t flit);
    logic sequenced;
    int distance;
    if (flit.kind == K_SKIP) begin
      if (!flit.good) begin
        skip_faults++;
        enter_training();
      end
      return;
    end
    if (!flit.good) begin
      if (partner_up) begin
        failed_flit();
      end

      // A corrupted flit may have been the REPLAY that answers a NAK
      nak_watch = 0;
      return;
    end
    if (flit.flit_type == T_TRAIN) begin
      if (partner_up || !flit.flags[F_UP]) begin
        enter_training();
      end
      return;
    end
    if (!partner_up) begin
      partner_up = 1'b1;
      fresh = 1'b0;
    end
    sequenced = flit.flit_type == T_DATA || flit.flit_type == T_CREDIT;
    if (flit.flit_type != T_DATA && flit.meta != '0) begin
      errors++;
      $display("%0t ERROR partner: %s flit with non-zero metadata", $realtime, tb_type_name(flit.flit_type));
    end
    case (flit.flit_type)
      T_IDLE: take_ack(flit.number);
      T_NAK: begin
        take_ack(flit.number);
        if (tb_seq_diff(flit.number, ack_base) <= tb_seq_diff(tx_seq, ack_base) && !(guard_timer > 0 && guard_seq == flit.number)) begin
          replays_by_nak++;
          start_replay(flit.number);
        end
      end
      T_REPLAY: begin
        rx_incoming = flit.number;
        rx_state = NORMAL;
        nak_watch = 0;
        last_replay_number = flit.number;
        last_replay_slot = slots_sent;
      end
      default: ;
    endcase
    if (sequenced) begin
      take_ack(flit.number);
      if (rx_state == WAIT_REPLAY) begin
        seq_drops++;
      end else begin
        distance = tb_seq_diff(rx_incoming, rx_expected);
        if (distance == 0) begin
          credits += int'(flit.credit);
          if (credits > TB_RXBUF) begin
            errors++;
            $display("%0t ERROR partner: %0d credits exceed the design's receive buffer", $realtime, credits);
          end
          if (flit.flit_type == T_DATA) begin
            if (receive_buffer.size() >= TB_RXBUF) begin
              errors++;
              $display("%0t ERROR partner: DATA flit %0d arrived with the receive buffer full", $realtime, rx_expected);
            end
            receive_buffer.push_back(flit.meta);
            data_received++;
          end else if (flit.credit == 3'd0) begin
            errors++;
            $display("%0t ERROR partner: CREDIT flit %0d with no credit", $realtime, rx_expected);
          end
          rx_expected++;
          rx_incoming++;
        end else if (distance >= 768) begin
          seq_drops++;
          rx_incoming++;
        end else begin
          failed_flit();
        end
      end
    end
  endtask

  task automatic receive_training(input arrival_t flit);
    logic counted;
    if (flit.kind == K_FLIT && flit.good && flit.flit_type == T_TRAIN) begin
      if (flit.meta[431:18] != '0 || flit.credit != '0) begin
        errors++;
        $display("%0t ERROR partner: TRAIN flit with stray payload bits", $realtime);
      end

      // The aligned and up flags count only when the partner echoes this training's session, and while this end
      // is fresh only when the partner also echoes the fresh flag
      peer_session = flit.flags[4:3];
      counted = flit.flags[6:5] == session && (flit.flags[F_FRESH_ECHO] || !fresh);
      if (flit.flags[F_ALIGNED]) begin
        partner_free = flit.free;
      end
      if (flit.flags[F_FRESH]) begin
        partner_fresh = 1'b1;
      end
      if (state == READY && flit.flags[F_ALIGNED] && counted) begin
        state = GOING_UP;
      end
      if (state == GOING_UP && flit.flags[F_UP] && counted) begin
        switch_ready = 1'b1;
      end
      if ((state == READY || state == GOING_UP) && !flit.flags[F_UP]) begin
        switch_ready = 1'b0;
      end
    end else if (flit.kind == K_FLIT && flit.good && state == GOING_UP) begin
      switch_ready = 1'b1;
    end
  endtask

  initial begin
    tx_phy_0 = '0;
    tx_phy_1 = '0;
    tx_phy_2 = '0;
    tx_phy_3 = '0;
    tx_tag = '0;
    eg_ready = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    errors = 0;
    link_state = 3'(START);
    link_up = 1'b0;
    rx_restart = 1'b1;
    rx_failed = '0;
    tx_failed = '0;
    naks_sent = 0;
    replays_sent = 0;
    replays_by_nak = 0;
    replays_by_timer = 0;
    crc_errors = 0;
    seq_drops = 0;
    skip_faults = 0;
    retrains = 0;
    trainings_since_up = 0;
    trainings = 0;
    last_up_trainings = 0;
    link_ups = 0;
    last_up_fresh = 1'b0;
    train_up_sent = 0;
    fresh_restarts = 0;
    data_sent = 0;
    data_received = 0;
    credit_flits_sent = 0;
    lost_unacked = 0;
    slots_sent = 0;
    injections_left = 0;
    injection_type = '0;
    injection_module = '0;
    design_training_seen = 1'b0;
    up_sent_slot = -1;
    left_up_slot = 0;
    nak_watch = 0;
    last_replay_number = '0;
    last_replay_slot = -1000;
    framed_cycle = -2;
    framed_slot = '0;
    echo_held = 1'b0;
    design_session_known = 1'b0;
    design_session = '0;
    design_up_shown = 1'b0;
    for (int i = 0; i < 4; i++) begin
      aligned_echo_slot[i] = -1;
      fresh_aligned_echo_slot[i] = -1;
    end
    fresh_echo_checks = 0;
    up_flag_checks = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      // Core reset: drop everything and start training fresh
      if (state == UP) begin
        left_up_slot = slots_sent;
      end
      state = START;
      state_cycles = 0;
      trainings_since_up = 1;
      fresh = 1'b1;
      partner_fresh = 1'b0;
      partner_up = 1'b0;
      session = '0;
      peer_session = '0;
      switch_ready = 1'b0;
      held_ack = '0;
      advertised_free = 10'(TB_RXBUF);
      partner_free = '0;
      freed_since_latch = 0;
      freed_in_training = 0;
      tx_slot = '0;
      tx_seq = '0;
      ack_base = '0;
      replay_pointer = '0;
      replaying = 1'b0;
      replay_flit_due = 1'b0;
      replay_start = '0;
      guard_seq = '0;
      guard_timer = 0;
      progress_timer = 0;
      credits = 0;
      owed = 0;
      rx_state = NORMAL;
      rx_incoming = '0;
      rx_expected = '0;
      nak_pending = 1'b0;
      nak_timer = 0;
      design_training_seen = 1'b0;
      nak_watch = 0;
      last_replay_slot = -1000;
      receive_buffer.delete();
      egress_queue.delete();
      arrivals.delete();
      rx_restart <= 1'b1;
      eg_ready <= 1'b0;
      in_valid <= 1'b0;
      tx_phy_0 <= '0;
      tx_phy_1 <= '0;
      tx_phy_2 <= '0;
      tx_phy_3 <= '0;
      tx_tag <= '0;
      link_state <= 3'(START);
      link_up <= 1'b0;
    end else begin
      // Take a requested error injection
      if (inject) begin
        injections_left = inject_count;
        injection_type = inject_type;
        injection_module = inject_module;
      end

      // Ingress port and freed entries
      if (in_valid && in_ready) begin
        void'(receive_buffer.pop_front());
        if (state == UP) begin
          owed++;
        end else begin
          freed_since_latch++;
          freed_in_training++;
        end
      end

      // Egress skid buffer
      if (eg_valid && eg_ready) begin
        egress_queue.push_back(eg_data);
      end

      if (retrain_request) begin
        enter_training();
      end

      // Receive every slot that has arrived
      while (arrivals.size() > 0) begin
        arrival = arrivals.pop_front();
        check_design_order(arrival);
        check_fresh_echo(arrival);
        check_design_up(arrival);
        if (state == UP) begin
          receive_up(arrival);
        end else begin
          receive_training(arrival);
        end
      end

      // Training sequence
      state_cycles++;
      case (state)
        START: begin
          if (state_cycles >= 8) begin
            advertised_free = 10'(TB_RXBUF - receive_buffer.size());
            freed_since_latch = 0;
            state = ALIGN;
          end
        end
        ALIGN: begin
          if (rx_locked) begin
            state = READY;
          end
        end
        default: ;
      endcase
      if (state != UP && state != START && state_cycles >= 4096) begin
        enter_training();
      end

      // Timers
      if (guard_timer > 0) begin
        guard_timer--;
      end
      if (state == UP && partner_up) begin
        if (tx_seq != ack_base) begin
          progress_timer++;
          if (progress_timer >= TB_TIMER) begin
            replays_by_timer++;
            start_replay(ack_base);
          end
        end else if (tx_seq == ack_base) begin
          progress_timer = 0;
        end
        if (nak_watch > 0) begin
          nak_watch--;
          if (nak_watch == 0) begin
            errors++;
            $display("%0t ERROR partner: no REPLAY within %0d cycles of a NAK(%0d) that reached the design", $realtime,
                     nak_answer_limit, rx_expected);
          end
        end
        if (rx_state == WAIT_REPLAY) begin
          nak_timer++;
          if (nak_timer >= TB_TIMER) begin
            nak_pending = 1'b1;
            nak_timer = 0;
          end
        end
      end

      // Choose this slot's content; a held ack keeps the value it had when the hold began
      if (!hold_acks) begin
        held_ack = rx_expected;
      end
      out_kind = K_FLIT;
      out_header = '0;
      out_meta = '0;
      out_flags = '0;
      seq_tagged = 1'b0;
      seq_sent = '0;
      if (tx_slot == 10'h3FF) begin
        out_kind = K_SKIP;
      end else if (state == GOING_UP && switch_ready && tx_slot[4:0] == 5'd0) begin
        link_up_now();
        out_header = tb_header(T_IDLE, 3'd0, rx_expected);
      end else if (state != UP) begin
        if (tx_slot[4:0] == 5'd0) begin
          out_kind = K_MARKER;
        end else if (tx_slot[4:0] < 5'd16) begin
          out_kind = K_ZERO;
        end else begin
          out_header = tb_header(T_TRAIN, 3'd0, tx_slot);
          out_flags[F_ALIGNED] = state == READY || state == GOING_UP;
          out_flags[F_FRESH] = fresh;
          out_flags[F_UP] = state == GOING_UP;
          out_flags[4:3] = session;
          out_flags[6:5] = out_flags[F_ALIGNED] ? peer_session : 2'd0;
          out_flags[F_FRESH_ECHO] = partner_fresh;
          if (out_flags[F_UP]) begin
            train_up_sent++;
          end

          // Note when the aligned flag first echoes the design's session, with and without the fresh echo
          if (out_flags[F_ALIGNED] && aligned_echo_slot[peer_session] < 0) begin
            aligned_echo_slot[peer_session] = slots_sent;
          end
          if (out_flags[F_ALIGNED] && partner_fresh && fresh_aligned_echo_slot[peer_session] < 0) begin
            fresh_aligned_echo_slot[peer_session] = slots_sent;
          end
        end
      end else if (!partner_up) begin
        out_header = tb_header(T_IDLE, 3'd0, held_ack);
      end else if (nak_pending) begin
        out_header = tb_header(T_NAK, 3'd0, rx_expected);
        nak_pending = 1'b0;
        naks_sent++;
      end else if (replay_flit_due) begin
        out_header = tb_header(T_REPLAY, 3'd0, replay_start);
        replay_flit_due = 1'b0;
        replays_sent++;
        if (replay_pointer == tx_seq) begin
          replaying = 1'b0;
        end
      end else if (replaying && replay_pointer != tx_seq) begin
        out_header = tb_header(stored_type[replay_pointer], stored_credit[replay_pointer], held_ack);
        out_meta = stored_meta[replay_pointer];
        seq_tagged = 1'b1;
        seq_sent = replay_pointer;
        replay_pointer++;
        if (replay_pointer == tx_seq) begin
          replaying = 1'b0;
        end
      end else if (egress_queue.size() > 0 && credits > 0 && tb_seq_diff(tx_seq, ack_base) < TB_WINDOW) begin
        out_header = tb_header(T_DATA, 3'(owed > 7 ? 7 : owed), held_ack);
        out_meta = egress_queue.pop_front();
        owed -= int'(out_header[12:10]);
        credits--;
        stored_type[tx_seq] = T_DATA;
        stored_credit[tx_seq] = out_header[12:10];
        stored_meta[tx_seq] = out_meta;
        seq_tagged = 1'b1;
        seq_sent = tx_seq;
        tx_seq++;
        data_sent++;
      end else if (owed > 0 && tb_seq_diff(tx_seq, ack_base) < TB_WINDOW) begin
        out_header = tb_header(T_CREDIT, 3'(owed > 7 ? 7 : owed), held_ack);
        owed -= int'(out_header[12:10]);
        stored_type[tx_seq] = T_CREDIT;
        stored_credit[tx_seq] = out_header[12:10];
        stored_meta[tx_seq] = '0;
        seq_tagged = 1'b1;
        seq_sent = tx_seq;
        tx_seq++;
        credit_flits_sent++;
      end else begin
        out_header = tb_header(T_IDLE, 3'd0, held_ack);
      end
      if (out_header[15:13] == T_TRAIN) begin
        out_meta = '0;
      end

      // Encode, corrupt on request (type 7 stands for any sequenced flit) and repair onto the physical lanes
      out_slices = tb_encode(tx_slot, out_kind, out_header, out_meta, out_flags, advertised_free);
      if (injections_left > 0 &&
          ((out_kind == K_SKIP && injection_type == T_SKIP) ||
           (out_kind == K_FLIT && injection_type != T_SKIP && out_header[15:13] == injection_type) ||
           (out_kind == K_FLIT && injection_type == 3'd7 && (out_header[15:13] == T_DATA || out_header[15:13] == T_CREDIT)))) begin
        out_slices[128*injection_module + 40] = ~out_slices[128*injection_module + 40];
        injections_left--;
      end else if (out_kind == K_FLIT && out_header[15:13] == T_NAK &&
                   !(out_header[9:0] == last_replay_number && slots_sent - last_replay_slot < 256)) begin
        // Expect a REPLAY for an intact NAK, unless the design's 256-cycle replay guard may still hold its S
        nak_watch = nak_answer_limit;
      end
      if (state == START) begin
        tx_failed = tx_failed_next;
        rx_failed = rx_failed_next;
      end
      tx_phy_0 <= tb_repair_tx(out_slices[127:0], tx_failed[17:0]);
      tx_phy_1 <= tb_repair_tx(out_slices[255:128], tx_failed[35:18]);
      tx_phy_2 <= tb_repair_tx(out_slices[383:256], tx_failed[53:36]);
      tx_phy_3 <= tb_repair_tx(out_slices[511:384], tx_failed[71:54]);
      tx_tag <= {seq_tagged, 21'd0, seq_sent};
      tx_slot++;
      slots_sent++;

      // Ports and status
      in_valid <= receive_buffer.size() > 0;
      in_data <= (receive_buffer.size() > 0) ? receive_buffer[0] : '0;
      eg_ready <= egress_queue.size() < 2;
      rx_restart <= state == START;
      link_state <= 3'(state);
      link_up <= state == UP;
    end
  end

endmodule
