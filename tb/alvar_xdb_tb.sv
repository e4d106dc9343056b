// Alvar-XDB top-level testbench

module alvar_xdb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xdb_tb_pkg::*;

  localparam int EB_DEPTH = xdb_pkg::EB_DEPTH;

  // Run settings
  string   test_name;
  int      seed;
  real     period_ns;
  int      ppm;
  longint  core_period_fs;
  longint  partner_period_fs;
  longint  ring_period_fs;
  longint  rx_offset_fs [4];
  longint  partner_offset_fs;
  int      rx_quarter [4];
  int      errors;
  int      watchdog_cycles;

  // Clocks and resets
  logic    core_clk;
  logic    partner_clk;
  logic    rx_clk_0;
  logic    rx_clk_1;
  logic    rx_clk_2;
  logic    rx_clk_3;
  logic    ring_clk;
  logic    ring_clock_free;
  logic    ring_clock_on = 1'b1;
  logic    core_rst_n;
  logic    rx_rst_n_0;
  logic    rx_rst_n_1;
  logic    rx_rst_n_2;
  logic    rx_rst_n_3;
  logic    ring_rst_n;
  logic    partner_rst_n;

  xdb_tb_clock u_core_clock (.period_fs(core_period_fs), .offset_fs(64'd0), .clk(core_clk));
  xdb_tb_clock u_partner_clock (.period_fs(partner_period_fs), .offset_fs(partner_offset_fs), .clk(partner_clk));
  xdb_tb_clock u_rx_clock_0 (.period_fs(partner_period_fs), .offset_fs(rx_offset_fs[0]), .clk(rx_clk_0));
  xdb_tb_clock u_rx_clock_1 (.period_fs(partner_period_fs), .offset_fs(rx_offset_fs[1]), .clk(rx_clk_1));
  xdb_tb_clock u_rx_clock_2 (.period_fs(partner_period_fs), .offset_fs(rx_offset_fs[2]), .clk(rx_clk_2));
  xdb_tb_clock u_rx_clock_3 (.period_fs(partner_period_fs), .offset_fs(rx_offset_fs[3]), .clk(rx_clk_3));
  xdb_tb_clock u_ring_clock (.period_fs(ring_period_fs), .offset_fs(64'd1250000), .clk(ring_clock_free));

  // The ring clock can be stopped, and changes only while it is low
  assign ring_clk = ring_clock_free && ring_clock_on;

  // Design pins
  logic [143:0] phy_rx_data [4];
  logic [143:0] phy_tx_data [4];
  logic         egress_valid;
  logic [431:0] egress_data;
  logic         egress_ready;
  logic         ingress_valid;
  logic [431:0] ingress_data;
  logic         ingress_ready;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  alvar_xdb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk_0       (rx_clk_0),
    .rx_clk_1       (rx_clk_1),
    .rx_clk_2       (rx_clk_2),
    .rx_clk_3       (rx_clk_3),
    .rx_rst_n_0     (rx_rst_n_0),
    .rx_rst_n_1     (rx_rst_n_1),
    .rx_rst_n_2     (rx_rst_n_2),
    .rx_rst_n_3     (rx_rst_n_3),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .phy_rx_data_0  (phy_rx_data[0]),
    .phy_rx_data_1  (phy_rx_data[1]),
    .phy_rx_data_2  (phy_rx_data[2]),
    .phy_rx_data_3  (phy_rx_data[3]),
    .phy_tx_data_0  (phy_tx_data[0]),
    .phy_tx_data_1  (phy_tx_data[1]),
    .phy_tx_data_2  (phy_tx_data[2]),
    .phy_tx_data_3  (phy_tx_data[3]),
    .egress_valid   (egress_valid),
    .egress_data    (egress_data),
    .egress_ready   (egress_ready),
    .ingress_valid  (ingress_valid),
    .ingress_data   (ingress_data),
    .ingress_ready  (ingress_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Channel settings
  int           rx_word_delay [4];
  int           tx_word_delay;
  logic [89:0]  rx_lane_delay [4];
  logic [17:0]  rx_lane_failed [4];
  logic [17:0]  tx_lane_failed [4];
  logic [143:0] rx_flip_mask [4];
  logic         rx_flip [4];
  logic [143:0] tx_flip_mask [4];
  logic         tx_flip [4] = '{default: 1'b0};
  logic [31:0]  tx_flip_tag [4] = '{default: 32'd0};
  logic [31:0]  tx_tag_now;
  int           core_cycle = 0;

  assign tx_tag_now = {1'b1, 31'(core_cycle)};

  // Repair maps: the partner's transmit map matches the design's receive map and the other way round. The pin
  // monitor takes the design's transmit map from the spare lane check.
  logic [71:0]  partner_tx_map;
  logic [71:0]  partner_rx_map;
  logic [71:0]  monitor_map;

  // Partner side of the link
  logic [143:0] partner_tx [4];
  logic [143:0] partner_rx [4];
  logic [31:0]  partner_tag;
  logic [31:0]  pin_tag [4];
  logic [31:0]  unused_tag [4];
  logic         partner_eg_valid;
  logic [431:0] partner_eg_data;
  logic         partner_eg_ready;
  logic         partner_in_valid;
  logic [431:0] partner_in_data;
  logic         partner_in_ready;
  logic         partner_retrain;
  logic         partner_hold_acks;
  logic         partner_ignore_acks;
  logic         partner_inject;
  logic [2:0]   partner_inject_type;
  logic [1:0]   partner_inject_module;
  int           partner_inject_count;
  logic [2:0]   partner_state;
  logic         partner_link_up;
  int           partner_errors;
  int           partner_round_trip_min;
  int           partner_nak_limit;

  // Shortest and longest channel round trip in words, without the pipelines at either end
  always_comb begin
    partner_round_trip_min = tx_word_delay + rx_word_delay[0];
    partner_nak_limit = tx_word_delay + rx_word_delay[0];
    for (int k = 1; k < 4; k++) begin
      if (tx_word_delay + rx_word_delay[k] < partner_round_trip_min) begin
        partner_round_trip_min = tx_word_delay + rx_word_delay[k];
      end
      if (tx_word_delay + rx_word_delay[k] > partner_nak_limit) begin
        partner_nak_limit = tx_word_delay + rx_word_delay[k];
      end
    end

    // Allow for both ends' pipelines, the ack latency and the start of the replay
    partner_nak_limit = partner_nak_limit + 64;
  end

  for (genvar k = 0; k < 4; k++) begin : g_module
    logic rx_clk;
    assign rx_clk = (k == 0) ? rx_clk_0 : (k == 1) ? rx_clk_1 : (k == 2) ? rx_clk_2 : rx_clk_3;

    xdb_tb_channel u_channel_rx (
      .clk           (rx_clk),
      .tx_word       (partner_tx[k]),
      .word_delay    (rx_word_delay[k]),
      .lane_delay_ui (rx_lane_delay[k]),
      .failed_lanes  (rx_lane_failed[k]),
      .flip_mask     (rx_flip_mask[k]),
      .flip          (rx_flip[k]),
      .flip_tag      (32'd0),
      .tx_tag        (partner_tag),
      .rx_word       (phy_rx_data[k]),
      .rx_tag        (pin_tag[k])
    );

    xdb_tb_channel u_channel_tx (
      .clk           (core_clk),
      .tx_word       (phy_tx_data[k]),
      .word_delay    (tx_word_delay),
      .lane_delay_ui (90'd0),
      .failed_lanes  (tx_lane_failed[k]),
      .flip_mask     (tx_flip_mask[k]),
      .flip          (tx_flip[k]),
      .flip_tag      (tx_flip_tag[k]),
      .tx_tag        (tx_tag_now),
      .rx_word       (partner_rx[k]),
      .rx_tag        (unused_tag[k])
    );
  end

  xdb_tb_partner u_partner (
    .clk             (partner_clk),
    .rst_n           (partner_rst_n),
    .rx_clk          (core_clk),
    .rx_phy_0        (partner_rx[0]),
    .rx_phy_1        (partner_rx[1]),
    .rx_phy_2        (partner_rx[2]),
    .rx_phy_3        (partner_rx[3]),
    .tx_phy_0        (partner_tx[0]),
    .tx_phy_1        (partner_tx[1]),
    .tx_phy_2        (partner_tx[2]),
    .tx_phy_3        (partner_tx[3]),
    .tx_tag          (partner_tag),
    .tx_failed_next  (partner_tx_map),
    .rx_failed_next  (partner_rx_map),
    .eg_valid        (partner_eg_valid),
    .eg_data         (partner_eg_data),
    .eg_ready        (partner_eg_ready),
    .in_valid        (partner_in_valid),
    .in_data         (partner_in_data),
    .in_ready        (partner_in_ready),
    .retrain_request (partner_retrain),
    .hold_acks       (partner_hold_acks),
    .ignore_acks     (partner_ignore_acks),
    .inject          (partner_inject),
    .inject_type     (partner_inject_type),
    .inject_module   (partner_inject_module),
    .inject_count    (partner_inject_count),
    .round_trip_min  (partner_round_trip_min),
    .nak_answer_limit (partner_nak_limit),
    .link_state      (partner_state),
    .link_up         (partner_link_up),
    .errors          (partner_errors)
  );

  // Traffic on both sides
  logic egress_enable;
  int   egress_rate;
  int   egress_limit;
  logic egress_repeat;
  logic egress_fire;
  int   egress_sent;
  int   ingress_mode;
  int   ingress_rate;
  logic ingress_fire;
  int   ingress_taken;
  logic partner_egress_enable;
  int   partner_egress_rate;
  int   partner_egress_limit;
  logic partner_egress_fire;
  int   partner_egress_sent;
  int   partner_ingress_mode;
  int   partner_ingress_rate;
  logic partner_ingress_fire;
  int   partner_ingress_taken;
  int   outbound_loss_mark;
  int   inbound_loss_mark;
  int   outbound_pushed;
  int   inbound_pushed;
  int   outbound_errors;
  int   outbound_pending;
  int   outbound_delivered;
  int   outbound_lost;
  int   inbound_errors;
  int   inbound_pending;
  int   inbound_delivered;
  int   inbound_lost;

  xdb_tb_source u_egress (
    .clk          (core_clk),
    .enable       (egress_enable),
    .rate_percent (egress_rate),
    .limit        (egress_limit),
    .repeat_word  (egress_repeat),
    .valid        (egress_valid),
    .data         (egress_data),
    .ready        (egress_ready),
    .fire         (egress_fire),
    .sent         (egress_sent)
  );

  xdb_tb_sink u_ingress (
    .clk          (core_clk),
    .mode         (ingress_mode),
    .rate_percent (ingress_rate),
    .valid        (ingress_valid),
    .data         (ingress_data),
    .ready        (ingress_ready),
    .fire         (ingress_fire),
    .taken        (ingress_taken)
  );

  xdb_tb_source u_partner_egress (
    .clk          (partner_clk),
    .enable       (partner_egress_enable),
    .rate_percent (partner_egress_rate),
    .limit        (partner_egress_limit),
    .repeat_word  (1'b0),
    .valid        (partner_eg_valid),
    .data         (partner_eg_data),
    .ready        (partner_eg_ready),
    .fire         (partner_egress_fire),
    .sent         (partner_egress_sent)
  );

  xdb_tb_sink u_partner_ingress (
    .clk          (partner_clk),
    .mode         (partner_ingress_mode),
    .rate_percent (partner_ingress_rate),
    .valid        (partner_in_valid),
    .data         (partner_in_data),
    .ready        (partner_in_ready),
    .fire         (partner_ingress_fire),
    .taken        (partner_ingress_taken)
  );

  xdb_tb_scoreboard #(.NAME("outbound")) u_outbound (
    .push_clk     (core_clk),
    .push         (egress_fire),
    .push_data    (egress_data),
    .pop_clk      (partner_clk),
    .pop          (partner_ingress_fire),
    .pop_data     (partner_in_data),
    .loss_mark    (outbound_loss_mark),
    .pushed       (outbound_pushed),
    .errors       (outbound_errors),
    .pending      (outbound_pending),
    .delivered    (outbound_delivered),
    .lost         (outbound_lost)
  );

  xdb_tb_scoreboard #(.NAME("inbound")) u_inbound (
    .push_clk     (partner_clk),
    .push         (partner_egress_fire),
    .push_data    (partner_eg_data),
    .pop_clk      (core_clk),
    .pop          (ingress_fire),
    .pop_data     (ingress_data),
    .loss_mark    (inbound_loss_mark),
    .pushed       (inbound_pushed),
    .errors       (inbound_errors),
    .pending      (inbound_pending),
    .delivered    (inbound_delivered),
    .lost         (inbound_lost)
  );

  // Flits at the design's transmit pins
  logic         monitor_locked;
  logic         monitor_valid;
  logic [9:0]   monitor_slot;
  logic [1:0]   monitor_kind;
  logic [2:0]   monitor_type;
  logic [2:0]   monitor_credit;
  logic [9:0]   monitor_number;
  logic [431:0] monitor_meta;
  logic [7:0]   monitor_flags;
  logic [9:0]   monitor_free;
  logic [3:0]   monitor_crc_ok;
  logic [3:0]   monitor_skip_ok;
  logic         monitor_good;

  xdb_tb_deframer u_monitor (
    .clk          (core_clk),
    .restart      (!core_rst_n),
    .phy_0        (phy_tx_data[0]),
    .phy_1        (phy_tx_data[1]),
    .phy_2        (phy_tx_data[2]),
    .phy_3        (phy_tx_data[3]),
    .failed_lanes (monitor_map),
    .locked       (monitor_locked),
    .valid        (monitor_valid),
    .slot         (monitor_slot),
    .kind         (monitor_kind),
    .flit_type    (monitor_type),
    .credit       (monitor_credit),
    .number       (monitor_number),
    .meta         (monitor_meta),
    .flags        (monitor_flags),
    .free         (monitor_free),
    .crc_ok       (monitor_crc_ok),
    .skip_ok      (monitor_skip_ok),
    .good         (monitor_good)
  );

  // Time the partner's sequenced flits at the receive pins
  int     arrival_modules [1024] = '{default: 0};
  logic [9:0] pending_seq [$];
  real    pending_time [$];
  real    now;
  real    now_rx [4];
  real    launch;
  real    latency;
  int     latency_cycles;
  int     ack_latency_max = 0;
  logic   latency_enable;

  for (genvar k = 0; k < 4; k++) begin : g_arrival
    logic rx_clk;
    assign rx_clk = (k == 0) ? rx_clk_0 : (k == 1) ? rx_clk_1 : (k == 2) ? rx_clk_2 : rx_clk_3;

    // Time a flit from the edge that presents its last slice, one edge before the design captures it
    always @(posedge rx_clk) begin
      if (pin_tag[k][31]) begin
        arrival_modules[pin_tag[k][9:0]]++;
        if (arrival_modules[pin_tag[k][9:0]] == 4) begin
          arrival_modules[pin_tag[k][9:0]] = 0;
          if (latency_enable) begin
            now_rx[k] = $realtime;
            pending_seq.push_back(pin_tag[k][9:0]);
            pending_time.push_back(now_rx[k] - real'(partner_period_fs) * 1.0e-6);
          end
        end
      end
    end
  end

  // Acks, SKIP spacing and flit checks at the design's transmit pins
  int   monitor_errors = 0;
  int   skip_seen = 0;
  int   slots_since_skip = 0;
  int   tx_data_flits = 0;
  int   tx_credit_flits = 0;
  int   tx_idle_flits = 0;
  int   tx_nak_flits = 0;
  int   tx_replay_flits = 0;
  int   tx_train_flits = 0;
  int   tx_train_up_flits = 0;
  int   tx_failed_slots = 0;
  int   tx_training_words = 0;
  logic monitor_checks;
  logic monitor_exact = 1'b1;
  logic monitor_judge;
  logic idle_only;
  int   idle_violations = 0;
  logic [9:0] last_ack = '0;
  logic sequence_open = 1'b0;

  // Trainings and link-ups of the design as its pins show them
  int   design_trainings = 0;
  int   design_link_ups = 0;
  int   design_fresh_restarts = 0;
  logic design_training = 1'b0;
  logic design_up_fresh = 1'b0;
  logic design_train_fresh = 1'b0;
  logic design_fresh_echo = 1'b0;
  logic [7:0] design_train_flags = '0;
  logic opening_replay_due = 1'b0;

  // Judge the decoded flits only where the monitor knew the transmit map of the word
  assign monitor_judge = monitor_checks && monitor_exact;

  always @(posedge core_clk) begin
    now = $realtime;
    slots_since_skip++;
    if (!core_rst_n) begin
      skip_seen = 0;
      sequence_open = 1'b0;
      design_training = 1'b0;
      opening_replay_due = 1'b0;
    end
    if (monitor_valid && core_rst_n && (monitor_kind == K_MARKER || monitor_kind == K_ZERO ||
                                        (monitor_kind == K_FLIT && monitor_good && monitor_type == T_TRAIN))) begin
      tx_training_words++;
    end
    if (monitor_valid && core_rst_n) begin
      if (monitor_kind == K_SKIP) begin
        skip_seen++;
        if (monitor_judge && !(&monitor_skip_ok)) begin
          monitor_errors++;
          $display("%0t ERROR design sent a bad SKIP in slot %0d (slices %b)", now, monitor_slot, monitor_skip_ok);
        end
        if (monitor_judge && skip_seen > 1 && slots_since_skip != 1024) begin
          monitor_errors++;
          $display("%0t ERROR SKIP after %0d slots", now, slots_since_skip);
        end
        slots_since_skip = 0;
      end else if (monitor_kind == K_FLIT && monitor_good) begin
        case (monitor_type)
          T_DATA: tx_data_flits++;
          T_CREDIT: tx_credit_flits++;
          T_IDLE: tx_idle_flits++;
          T_NAK: tx_nak_flits++;
          T_REPLAY: tx_replay_flits++;
          T_TRAIN: begin
            tx_train_flits++;
            if (monitor_flags[F_UP]) begin
              tx_train_up_flits++;
            end
          end
          default: ;
        endcase

        // Take the design's decision at each link-up from the TRAIN flits of its last training. Its fresh flag and
        // its fresh echo, which is the latched partner_fresh, both hold until the switch.
        if (monitor_type == T_TRAIN) begin
          if (!design_training) begin
            design_trainings++;
            design_train_fresh = 1'b0;
            design_fresh_echo = 1'b0;
          end
          design_training = 1'b1;
          design_train_flags = monitor_flags;
          design_train_fresh = design_train_fresh || monitor_flags[F_FRESH];
          design_fresh_echo = design_fresh_echo || monitor_flags[F_FRESH_ECHO];
        end else if (design_training) begin
          design_training = 1'b0;
          design_link_ups++;
          design_up_fresh = design_train_fresh || design_fresh_echo;
          opening_replay_due = design_up_fresh;
          if (design_up_fresh) begin
            design_fresh_restarts++;
            if (monitor_judge && monitor_type == T_IDLE && monitor_number != 10'd0) begin
              monitor_errors++;
              $display("%0t ERROR fresh restart of the design, but its first IDLE acks %0d", now, monitor_number);
            end
          end
        end
        if (monitor_type == T_REPLAY && opening_replay_due) begin
          opening_replay_due = 1'b0;
          if (monitor_judge && monitor_number != 10'd0) begin
            monitor_errors++;
            $display("%0t ERROR fresh restart of the design, but it opens with REPLAY(%0d)", now, monitor_number);
          end
        end

        // Every link-up opens the sequenced stream with a REPLAY
        if (monitor_type == T_TRAIN) begin
          sequence_open = 1'b0;
        end else if (monitor_type == T_REPLAY) begin
          sequence_open = 1'b1;
        end else if ((monitor_type == T_DATA || monitor_type == T_CREDIT) && !sequence_open && monitor_judge) begin
          monitor_errors++;
          $display("%0t ERROR %s flit before the REPLAY that opens the link", now, tb_type_name(monitor_type));
        end
        if (idle_only && monitor_type != T_IDLE) begin
          idle_violations++;
          monitor_errors++;
          $display("%0t ERROR %s flit while the link should be idle", now, tb_type_name(monitor_type));
        end
        if (idle_only && monitor_type == T_IDLE && monitor_number == 10'd0) begin
          idle_violations++;
          monitor_errors++;
          $display("%0t ERROR IDLE flit with a zero ack after a burst", now);
        end

        // Match the ack against the partner's flits that have arrived
        if (monitor_type == T_DATA || monitor_type == T_CREDIT || monitor_type == T_IDLE || monitor_type == T_NAK) begin
          last_ack = monitor_number;
          launch = now - 2.0 * period_ns;
          while (pending_seq.size() > 0 && tb_seq_diff(monitor_number, pending_seq[0]) > 0 &&
                 tb_seq_diff(monitor_number, pending_seq[0]) <= TB_WINDOW) begin
            latency = (launch - pending_time[0]) / period_ns;
            latency_cycles = int'($ceil(latency - 0.001));
            if (latency_cycles > ack_latency_max) begin
              ack_latency_max = latency_cycles;
            end
            void'(pending_seq.pop_front());
            void'(pending_time.pop_front());
          end
        end
      end else if (monitor_kind == K_FLIT) begin
        tx_failed_slots++;
        if (monitor_judge) begin
          monitor_errors++;
          $display("%0t ERROR design sent a flit with a bad CRC in slot %0d (slices %b)", now, monitor_slot, monitor_crc_ok);
        end
      end
    end
  end

  // Ring access
  int   ring_timeouts;
  logic status_watch = 1'b0;
  logic status_driving = 1'b0;

  task automatic ring_access(input logic write, input int node, input int index, input logic [31:0] value,
                             output logic [31:0] result);
    int waited;

    // Let the status watch release the ring inputs first
    while (status_driving) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr = {4'(node), 12'(index)};
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (!(ring_out_valid && ring_out_addr[11:0] == 12'(index) && ring_out_addr[15:12] == 4'(node - 5)) && waited < 32) begin
      @(posedge ring_clk);
      waited++;
    end
    if (waited >= 32) begin
      ring_timeouts++;
      errors++;
      $display("%0t ERROR ring access to node %0d index %h never came back", $realtime, node, index);
      result = '0;
    end else begin
      result = ring_out_data;
    end
  endtask

  task automatic ring_read(input int node, input int index, output logic [31:0] value);
    ring_access(1'b0, node, index, 32'd0, value);
  endtask

  task automatic ring_write(input int node, input int index, input logic [31:0] value);
    logic [31:0] unused;
    ring_access(1'b1, node, index, value, unused);
  endtask

  task automatic ring_expect(input int node, input int index, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    ring_read(node, index, value);
    if ((value & mask) !== (expected & mask)) begin
      errors++;
      $display("%0t ERROR %s: node %0d index %h reads %h, expected %h under mask %h", $realtime, what, node, index,
               value, expected, mask);
    end
  endtask

  // Top register node
  localparam int TOP_NODE = 4;
  localparam int LINK_CONTROL = 'h000;
  localparam int LINK_STATUS = 'h001;
  localparam int LINK_NUMBERS = 'h002;
  localparam int RXBUF_STATUS = 'h003;
  localparam int ERROR_STATUS = 'h004;
  localparam int CRC_ERROR_COUNT = 'h008;
  localparam int NAK_SENT_COUNT = 'h009;
  localparam int REPLAY_COUNT = 'h00A;
  localparam int SKIP_FAULT_COUNT = 'h00B;
  localparam int FILL_FAULT_COUNT = 'h00C;
  localparam int SEQ_DROP_COUNT = 'h00D;

  // Partition register nodes
  localparam int SLICE_STATUS = 'h000;
  localparam int RX_REPAIR = 'h001;
  localparam int TX_REPAIR = 'h002;
  localparam int LANE_STATUS = 'h003;
  localparam int SLICE_CRC_ERRORS = 'h004;
  localparam int SLICE_SKIP_FAULTS = 'h005;
  localparam int DESKEW_OVERRIDE = 'h008;
  localparam int DESKEW_FOUND = 'h00C;

  // Spare transmit lanes
  // The pins do not show when eb_train_req rises in a partition, and the ring side may answer up to 128 cycles
  // later, so each module keeps a chain of maps, oldest first, that its words may follow in turn but never go back
  // along. A training adds the ring-side map. TX_MAP_WAIT cycles after the first training word the words must follow
  // that map, or still the old one if the ring clock stood still. The wait covers START (longer while a receive
  // domain is in reset), the 128 cycles, the crossings and the pin pipeline.
  localparam int TX_MAP_WAIT = 160;
  localparam int SPARE_REPORTS = 10;

  logic [17:0] ring_tx_map [4] = '{default: '0};
  logic        ring_tx_valid [4] = '{default: 1'b0};
  int          ring_tx_writes [4] = '{default: 0};
  int          ring_edges = 0;

  logic [17:0] map_chain [4][4];
  logic        map_fits [4][4];
  int          map_length [4] = '{default: 1};

  int          spare_unused_words = 0;
  int          spare_failed_words = 0;
  int          spare_carrying_words = 0;
  int          failed_lane_words = 0;
  int          map_changes = 0;
  int          spare_errors = 0;
  logic [3:0]  spare_expect = 4'b0001;

  // Newest map of the chain that can follow the words so far and fits this one, else the newest that can follow
  function automatic int pick_map(input logic [17:0] chain [4], input logic fits [4], input int length,
                                  input logic [143:0] word);
    logic reach;
    int pick;
    reach = 1'b0;
    pick = length - 1;
    for (int j = 0; j < length; j++) begin
      reach = reach || fits[j];
      if (reach && tb_spares_fit(word, chain[j])) begin
        pick = j;
      end
    end
    return pick;
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      monitor_map[18*k +: 18] = map_chain[k][pick_map(map_chain[k], map_fits[k], map_length[k], phy_tx_data[k])];
    end
  end

  // Follow the ring-side maps: a write is performed before its word leaves the ring
  always @(posedge ring_clk) begin
    ring_edges++;
    for (int k = 0; k < 4; k++) begin
      if (!ring_rst_n) begin
        ring_tx_valid[k] = 1'b0;
        ring_tx_writes[k] = 0;
      end else begin
        if (ring_in_valid && ring_in_write && ring_in_addr == {4'(k), 12'(TX_REPAIR)}) begin
          ring_tx_writes[k]++;
        end
        if (ring_out_valid && ring_out_write && ring_out_addr == {4'(k - 5), 12'(TX_REPAIR)}) begin
          ring_tx_map[k] = tb_repair_mask(ring_out_data);
          ring_tx_valid[k] = 1'b1;
          ring_tx_writes[k]--;
        end
      end
    end
  end

  // Chains of the spare check, published to the pin monitor after each edge
  logic [17:0] spare_chain [4][4];
  logic        spare_fits [4][4];
  int          spare_length [4] = '{default: 1};
  logic [17:0] spare_settled [4] = '{default: '0};
  int          spare_old_word [4] = '{default: -1};
  int          spare_cycle = 0;
  logic        core_held = 1'b1;
  logic        train_window = 1'b0;
  int          train_opened = 0;
  int          train_deadline = 0;
  int          train_ring_edges = 0;
  logic        train_pushed [4] = '{default: 1'b0};
  logic [17:0] train_ring_map [4];
  logic        train_ring_valid [4];
  logic        window_session = 1'b0;
  logic        session_known = 1'b0;
  logic [1:0]  last_session = '0;
  logic        last_training = 1'b0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        spare_chain[k][j] = '0;
        spare_fits[k][j] = j == 0;
        map_chain[k][j] = '0;
        map_fits[k][j] = j == 0;
      end
    end
  end

  // Take one map of a module's chain as the map in use
  task automatic settle(input int k, input int index);
    spare_chain[k][0] = spare_chain[k][index];
    spare_fits[k][0] = 1'b1;
    spare_length[k] = 1;
    if (spare_chain[k][0] != spare_settled[k]) begin
      map_changes++;
      $display("%0t module %0d transmits on map %05h from word %0d of the training, %05h fitted until word %0d",
               $realtime, k, spare_chain[k][0], spare_cycle - train_opened, spare_settled[k], spare_old_word[k]);
      spare_settled[k] = spare_chain[k][0];
    end
    spare_old_word[k] = -1;
  endtask

  always @(posedge core_clk) begin : spare_check
    logic        reach;
    logic        any;
    logic        exact;
    logic        kept;
    logic        opening;
    logic        marker;
    logic        zero;
    logic        skip;
    logic        train_flit;
    logic [1:0]  train_session;
    logic [17:0] used;
    logic [127:0] logical;
    logic [143:0] word;
    int          lowest;
    int          last;

    spare_cycle++;
    exact = 1'b1;
    for (int k = 0; k < 4; k++) begin
      exact = exact && spare_length[k] == 1;
    end
    monitor_exact <= exact;

    // Judge nothing in core reset, which returns every map in use to the default
    if (!core_rst_n) begin
      core_held = 1'b1;
      train_window = 1'b0;
    end else begin
      opening = core_held;
      if (core_held) begin
        core_held = 1'b0;
        for (int k = 0; k < 4; k++) begin
          spare_chain[k][0] = '0;
          spare_fits[k][0] = 1'b1;
          spare_length[k] = 1;
          spare_settled[k] = '0;
        end
      end

      marker = 1'b1;
      zero = 1'b1;
      skip = 1'b1;
      train_flit = 1'b0;
      train_session = '0;
      for (int k = 0; k < 4; k++) begin
        word = phy_tx_data[k];

        // Move along the chain as far as the word allows
        reach = 1'b0;
        any = 1'b0;
        for (int j = 0; j < spare_length[k]; j++) begin
          reach = reach || spare_fits[k][j];
          spare_fits[k][j] = reach && !$isunknown(word) && tb_spares_fit(word, spare_chain[k][j]);
          any = any || spare_fits[k][j];
        end
        last = spare_length[k] - 1;
        if (!any) begin
          spare_errors++;
          if (spare_errors <= SPARE_REPORTS) begin
            $display("%0t ERROR module %0d sends lanes 15 to 17 as %h %h %h, which fits no transmit map that it may use (newest %05h)",
                     $realtime, k, word[127:120], word[135:128], word[143:136], spare_chain[k][last]);
          end
          spare_fits[k][last] = 1'b1;
        end
        if (last > 0 && spare_fits[k][0] && !spare_fits[k][last]) begin
          spare_old_word[k] = spare_cycle - train_opened;
        end

        // Count each spare by the newest map that fits
        used = spare_chain[k][0];
        for (int j = 0; j < spare_length[k]; j++) begin
          if (spare_fits[k][j]) begin
            used = spare_chain[k][j];
          end
        end
        for (int lane = 16; lane < 18; lane++) begin
          case (tb_spare_state(used, lane))
            S_UNUSED: spare_unused_words++;
            S_FAILED: spare_failed_words++;
            default: begin
              if (monitor_checks && monitor_locked && exact) begin
                spare_carrying_words++;
              end
            end
          endcase
        end
        failed_lane_words += $countones(used[15:0]);

        // Drop the maps that no later word can follow
        lowest = 0;
        while (!spare_fits[k][lowest]) begin
          lowest++;
        end
        if (lowest == last) begin
          settle(k, last);
        end else if (lowest > 0) begin
          for (int j = 0; j + lowest < spare_length[k]; j++) begin
            spare_chain[k][j] = spare_chain[k][j + lowest];
            spare_fits[k][j] = spare_fits[k][j + lowest];
          end
          spare_length[k] -= lowest;
        end

        // Find training words, and TRAIN flits on any map that module 0 may follow
        logical = tb_repair_rx(word, used);
        marker = marker && &logical;
        zero = zero && ~|logical;
        skip = skip && logical == tb_skip_slice(4'hF);
        if (k == 0) begin
          for (int j = 0; j < spare_length[0]; j++) begin
            logical = tb_repair_rx(word, spare_chain[0][j]);
            if (logical[15:13] == T_TRAIN && logical[127:112] == tb_crc(logical[3:0], logical[111:0])) begin
              train_flit = 1'b1;
              train_session = logical[20:19];
            end
          end
        end
      end

      // Open a training at the end of a core reset, at the first training word after other words, or at a TRAIN
      // flit of a new session
      if (!train_window && (marker || zero || train_flit) && !last_training) begin
        opening = 1'b1;
      end
      if (train_flit) begin
        if (session_known && train_session != last_session && (!train_window || window_session)) begin
          opening = 1'b1;
        end
        last_session = train_session;
        session_known = 1'b1;
      end
      if (!skip) begin
        last_training = marker || zero || train_flit;
      end
      if (opening) begin
        if (!train_window) begin
          train_opened = spare_cycle;
          train_ring_edges = ring_edges;
        end
        train_window = 1'b1;
        train_deadline = spare_cycle + TX_MAP_WAIT;
        for (int k = 0; k < 4; k++) begin
          if (ring_tx_writes[k] != 0) begin
            spare_errors++;
            $display("%0t ERROR TX_REPAIR of module %0d is on its way through the ring at a training start", $realtime, k);
          end
          train_ring_map[k] = ring_tx_map[k];
          train_ring_valid[k] = ring_tx_valid[k];
          if (ring_tx_valid[k] && ring_tx_map[k] != spare_chain[k][spare_length[k] - 1] && spare_length[k] < 4) begin
            spare_chain[k][spare_length[k]] = ring_tx_map[k];
            spare_fits[k][spare_length[k]] = 1'b0;
            spare_length[k]++;
            train_pushed[k] = 1'b1;
          end
        end
      end
      window_session = train_window && (window_session || train_flit);

      // START lasts while a receive domain is in reset
      if (train_window && !(rx_rst_n_0 && rx_rst_n_1 && rx_rst_n_2 && rx_rst_n_3)) begin
        train_deadline = spare_cycle + TX_MAP_WAIT;
      end

      // Close the training: every module on the ring-side map, or on the old one if the ring clock stood still
      if (train_window && spare_cycle >= train_deadline) begin
        kept = ring_edges == train_ring_edges;
        for (int k = 0; k < 4; k++) begin
          last = spare_length[k] - 1;
          if (ring_tx_map[k] != train_ring_map[k] || ring_tx_valid[k] != train_ring_valid[k] || ring_tx_writes[k] != 0) begin
            spare_errors++;
            $display("%0t ERROR TX_REPAIR of module %0d changed during a training start", $realtime, k);
          end
          if (train_pushed[k] && kept) begin
            if (last == 0) begin
              spare_errors++;
              $display("%0t ERROR module %0d took map %05h although the ring clock stood still", $realtime, k,
                       spare_chain[k][0]);
            end else begin
              spare_length[k]--;
              any = 1'b0;
              for (int j = 0; j < spare_length[k]; j++) begin
                any = any || spare_fits[k][j];
              end
              if (!any) begin
                spare_errors++;
                $display("%0t ERROR module %0d left map %05h although the ring clock stood still", $realtime, k,
                         spare_chain[k][0]);
                spare_fits[k][spare_length[k] - 1] = 1'b1;
              end
            end
          end else if (train_pushed[k] && last > 0) begin
            if (!spare_fits[k][last]) begin
              spare_errors++;
              $display("%0t ERROR module %0d does not transmit on map %05h %0d cycles after the training start",
                       $realtime, k, spare_chain[k][last], TX_MAP_WAIT);
            end
            settle(k, last);
          end
          train_pushed[k] = 1'b0;
        end
        train_window = 1'b0;
      end
    end

    // Publish the chains to the pin monitor
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        map_chain[k][j] <= spare_chain[k][j];
        map_fits[k][j] <= spare_fits[k][j];
      end
      map_length[k] <= spare_length[k];
    end
  end

  // Read every partition's status back to back while a training runs. Each snapshot is taken in one rx_clk cycle,
  // so a state code outside the register table can show up here even when it lasts a single cycle.
  int   status_module = 0;
  logic status_issued = 1'b0;

  always @(negedge ring_clk) begin
    if (status_watch) begin
      status_issued = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_write = 1'b0;
      ring_in_addr = {4'(status_module), 12'(SLICE_STATUS)};
      ring_in_data = '0;
      status_module = (status_module + 1) % 4;
      status_driving = 1'b1;
    end else if (status_driving) begin
      ring_in_valid = 1'b0;
      ring_in_addr = '0;
      status_driving = 1'b0;
    end
  end

  // A search restart is a return to state 1 after the word measurement (2) or the marker wait (3) without reaching
  // state 4 in between. A state limit applies to one module once it has shown a training start (state 0 or 1).
  logic search_restart_check = 1'b0;
  logic measuring [4] = '{default: 1'b0};
  int   limit_module = -1;
  int   state_limit = 4;
  logic limit_armed = 1'b0;
  int   limit_word_reads = 0;
  int   watched_module;
  int   watched_state;

  always @(posedge ring_clk) begin
    // Judge only words that the watch itself sent, never the ring's state before its reset has acted
    if (status_issued && ring_out_valid && !ring_out_write && ring_out_addr[11:0] == 12'(SLICE_STATUS) &&
        ring_out_addr[15:12] >= 4'd11 && ring_out_addr[15:12] <= 4'd14) begin
      watched_module = int'(ring_out_addr[15:12]) - 11;
      watched_state = int'(ring_out_data[6:4]);
      if (watched_state > 4) begin
        errors++;
        $display("%0t ERROR module %0d reports receive state %0d", $realtime, watched_module, watched_state);
      end

      if (search_restart_check) begin
        if (watched_state == 2 || watched_state == 3) begin
          measuring[watched_module] = 1'b1;
        end else if (watched_state == 1 && measuring[watched_module]) begin
          errors++;
          measuring[watched_module] = 1'b0;
          $display("%0t ERROR module %0d restarted its lane search on clean training frames", $realtime,
                   watched_module);
        end else begin
          measuring[watched_module] = 1'b0;
        end
      end

      if (watched_module == limit_module) begin
        if (watched_state <= 1) begin
          limit_armed = 1'b1;
        end
        if (watched_state == 2) begin
          limit_word_reads++;
        end
        if (limit_armed && watched_state > state_limit) begin
          errors++;
          $display("%0t ERROR module %0d reached receive state %0d, beyond %0d", $realtime, watched_module,
                   watched_state, state_limit);
        end
      end
    end
  end

  // Status snapshots may be ten ring cycles old, so wait that long before a read that must be current
  task automatic read_fresh(input int node, input int index, output logic [31:0] value);
    wait_ring(12);
    ring_read(node, index, value);
  endtask

  task automatic design_retrain();
    logic [31:0] value;
    int tries;
    ring_write(TOP_NODE, LINK_CONTROL, 32'd1);
    tries = 0;
    value = 32'd1;
    while (value[0] && tries < 20) begin
      ring_read(TOP_NODE, LINK_CONTROL, value);
      tries++;
    end
    if (value[0]) begin
      errors++;
      $display("%0t ERROR retrain request never taken", $realtime);
    end else begin
      $display("%0t retrain request taken", $realtime);
    end
  endtask

  // Check that the design's status agrees with the partner once the link is quiet
  task automatic check_link_status(input string when);
    logic [31:0] status;
    logic [31:0] numbers;
    logic [31:0] buffer;
    read_fresh(TOP_NODE, LINK_STATUS, status);
    ring_read(TOP_NODE, LINK_NUMBERS, numbers);
    ring_read(TOP_NODE, RXBUF_STATUS, buffer);
    $display("%0t status %s: up %0d state %0d fresh %0d partner_fresh %0d aligned %0d credits %0d, tx_seq %0d rx_expected %0d, free %0d",
             $realtime, when, status[0], status[3:1], status[4], status[5], status[6], status[25:16], numbers[9:0],
             numbers[25:16], buffer[9:0]);
    if (!status[0] || status[3:1] != 3'd4 || !status[6] || status[10:7] != 4'd0) begin
      errors++;
      $display("ERROR link status %h %s", status, when);
    end
    if (numbers[9:0] != u_partner.rx_expected || numbers[25:16] != u_partner.tx_seq) begin
      errors++;
      $display("ERROR design numbers tx_seq %0d rx_expected %0d, partner expects %0d and sent %0d", numbers[9:0],
               numbers[25:16], u_partner.rx_expected, u_partner.tx_seq);
    end
    if (int'(status[25:16]) != TB_RXBUF - u_partner.receive_buffer.size() - u_partner.owed) begin
      errors++;
      $display("ERROR design holds %0d credits, the partner has %0d free entries and owes %0d", status[25:16],
               TB_RXBUF - u_partner.receive_buffer.size(), u_partner.owed);
    end
    if (int'(buffer[9:0]) != TB_RXBUF) begin
      errors++;
      $display("ERROR design receive buffer shows %0d free entries when empty", buffer[9:0]);
    end
  endtask

  // Clear what training left in the sticky bits and counters
  task automatic clear_status();
    ring_write(TOP_NODE, ERROR_STATUS, 32'h1FF);
    for (int index = CRC_ERROR_COUNT; index <= SEQ_DROP_COUNT; index++) begin
      ring_write(TOP_NODE, index, 32'd0);
    end
    for (int k = 0; k < 4; k++) begin
      ring_write(k, SLICE_CRC_ERRORS, 32'd0);
      ring_write(k, SLICE_SKIP_FAULTS, 32'd0);
    end
    wait_ring(12);
  endtask

  // Report the largest ack latency of the run; the limit holds in every run that measures it
  task automatic report_latency();
    $display("FIGURE ack_latency_cycles %0d", ack_latency_max);
    if (ack_latency_max > 16 || ack_latency_max == 0) begin
      errors++;
      $display("ERROR largest ack latency %0d cycles", ack_latency_max);
    end
  endtask

  // A run without injected faults must show none at either end
  task automatic check_clean(input string when);
    logic [31:0] value;
    read_fresh(TOP_NODE, ERROR_STATUS, value);
    if (value != 32'd0) begin
      errors++;
      $display("ERROR error status %h %s", value, when);
    end
    for (int index = CRC_ERROR_COUNT; index <= SEQ_DROP_COUNT; index++) begin
      ring_expect(TOP_NODE, index, '1, 32'd0, $sformatf("counter %h %s", index, when));
    end
    for (int k = 0; k < 4; k++) begin
      ring_expect(k, SLICE_CRC_ERRORS, '1, 32'd0, $sformatf("CRC errors of module %0d %s", k, when));
      ring_expect(k, SLICE_SKIP_FAULTS, '1, 32'd0, $sformatf("SKIP faults of module %0d %s", k, when));
    end
    if (u_partner.crc_errors != 0 || u_partner.naks_sent != 0 || u_partner.retrains != 0 || u_partner.skip_faults != 0) begin
      errors++;
      $display("ERROR the partner saw %0d CRC errors, sent %0d NAKs and retrained %0d times %s", u_partner.crc_errors,
               u_partner.naks_sent, u_partner.retrains, when);
    end
  endtask

  // Repair register fields for a mask of at most two failed lanes
  function automatic logic [31:0] repair_word(input logic [17:0] mask);
    logic [31:0] word;
    int count;
    word = '0;
    count = 0;
    for (int lane = 0; lane < 18; lane++) begin
      if (mask[lane]) begin
        if (count == 0) begin
          word[5:0] = {1'b1, 5'(lane)};
        end else begin
          word[13:8] = {1'b1, 5'(lane)};
        end
        count++;
      end
    end
    return word;
  endfunction

  // Slip and word delay that each logical lane of a module needs for the channel's lane delays
  task automatic expected_offsets(input int k, output int slip [16], output int word [16]);
    int physical [16];
    int latest;
    int lane;
    int delay;
    lane = 0;
    for (int p = 0; p < 18; p++) begin
      if (!rx_lane_failed[k][p] && lane < 16) begin
        physical[lane] = p;
        lane++;
      end
    end
    latest = 0;
    for (int l = 0; l < 16; l++) begin
      delay = int'(rx_lane_delay[k][5*physical[l] +: 5]);
      slip[l] = delay % 8;
      word[l] = delay / 8;
      if (word[l] > latest) begin
        latest = word[l];
      end
    end
    for (int l = 0; l < 16; l++) begin
      word[l] = latest - word[l];
    end
  endtask

  // Compare the offsets that a partition uses with the channel's lane delays
  task automatic check_found_offsets(input int k);
    logic [31:0] value;
    logic [31:0] lanes;
    int slip [16];
    int word [16];
    expected_offsets(k, slip, word);
    read_fresh(k, LANE_STATUS, lanes);
    if (lanes[15:0] != 16'hFFFF) begin
      errors++;
      $display("ERROR module %0d lane status %h", k, lanes);
    end
    for (int n = 0; n < 4; n++) begin
      ring_read(k, DESKEW_FOUND + n, value);
      for (int i = 0; i < 4; i++) begin
        if (int'(value[8*i +: 3]) != slip[4*n+i] || int'(value[8*i+3 +: 2]) != word[4*n+i]) begin
          errors++;
          $display("ERROR module %0d lane %0d uses slip %0d and word delay %0d where the channel needs %0d and %0d", k,
                   4*n+i, value[8*i +: 3], value[8*i+3 +: 2], slip[4*n+i], word[4*n+i]);
        end
      end
    end
  endtask

  // Show where a slow training stands: each module's state and the offsets of its lanes against the channel
  task automatic report_alignment();
    logic [31:0] status;
    logic [31:0] value;
    int slip [16];
    int word [16];
    for (int k = 0; k < 4; k++) begin
      ring_read(k, SLICE_STATUS, status);
      $display("%0t module %0d status %h (receive state %0d)", $realtime, k, status, status[6:4]);
      if (status[6:4] != 3'd4) begin
        expected_offsets(k, slip, word);
        for (int n = 0; n < 4; n++) begin
          ring_read(k, DESKEW_FOUND + n, value);
          for (int i = 0; i < 4; i++) begin
            $display("  lane %0d: slip %0d word delay %0d, the channel needs %0d and %0d", 4*n+i, value[8*i +: 3],
                     value[8*i+3 +: 2], slip[4*n+i], word[4*n+i]);
          end
        end
      end
    end
  endtask

  // Fail lanes in one module each way, and write both ends' maps before the next training
  task automatic repair_lanes(input int rx_module, input logic [17:0] rx_mask, input int tx_module,
                              input logic [17:0] tx_mask);
    ring_write(rx_module, RX_REPAIR, repair_word(rx_mask));
    ring_write(tx_module, TX_REPAIR, repair_word(tx_mask));
    partner_tx_map[18*rx_module +: 18] = rx_mask;
    partner_rx_map[18*tx_module +: 18] = tx_mask;
    rx_lane_failed[rx_module] = rx_mask;
    tx_lane_failed[tx_module] = tx_mask;
    ring_expect(rx_module, RX_REPAIR, '1, 32'h80000000 | repair_word(rx_mask), "receive map");
    ring_expect(tx_module, TX_REPAIR, '1, 32'h80000000 | repair_word(tx_mask), "transmit map");
    $display("%0t lanes %h of module %0d failed towards the design, lanes %h of module %0d towards the partner",
             $realtime, rx_mask, rx_module, tx_mask, tx_module);
  endtask

  // Reference vectors
  logic [131:0] crc_vectors [512];
  logic [975:0] flit_vectors [256];
  logic [23:0]  gray_vectors [256];

  task automatic check_vectors();
    int count;
    int bad;
    logic [511:0] slices;
    bad = 0;

    // Check the CRC
    for (int i = 0; i < 512; i++) begin
      crc_vectors[i] = '1;
    end
    $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
    count = 0;
    for (int i = 0; i < 512 && crc_vectors[i] !== '1; i++) begin
      count++;
      if (tb_crc(crc_vectors[i][131:128], crc_vectors[i][127:16]) !== crc_vectors[i][15:0]) begin
        bad++;
      end
    end
    $display("vectors: %0d CRC vectors", count);
    if (count == 0) begin
      bad++;
    end

    // Check slice packing of whole flits
    for (int i = 0; i < 256; i++) begin
      flit_vectors[i] = '1;
    end
    $readmemh("tests/cases/flit_vectors.hex", flit_vectors);
    count = 0;
    for (int i = 0; i < 256 && flit_vectors[i] !== '1; i++) begin
      count++;
      slices = tb_encode(flit_vectors[i][969:960], K_FLIT, flit_vectors[i][959:944], flit_vectors[i][943:512], 8'd0, 10'd0);
      if (slices !== flit_vectors[i][511:0]) begin
        bad++;
      end
      if (tb_meta(slices[111:0], slices[239:128], slices[367:256], slices[495:384]) !== flit_vectors[i][943:512]) begin
        bad++;
      end
    end
    $display("vectors: %0d flit vectors", count);
    if (count == 0) begin
      bad++;
    end

    // Check the cyclic Gray code, also the package's at the planned depth
    for (int i = 0; i < 256; i++) begin
      gray_vectors[i] = '1;
    end
    $readmemh("tests/cases/gray_codes.hex", gray_vectors);
    count = 0;
    for (int i = 0; i < 256 && gray_vectors[i] !== '1; i++) begin
      count++;
      if (tb_gray(int'(gray_vectors[i][23:16]), int'(gray_vectors[i][15:8])) != int'(gray_vectors[i][7:0])) begin
        bad++;
      end
      if (int'(gray_vectors[i][23:16]) == EB_DEPTH &&
          int'(xdb_pkg::eb_gray(xdb_pkg::EB_PW'(gray_vectors[i][15:8]))) != int'(gray_vectors[i][7:0])) begin
        bad++;
      end
    end
    $display("vectors: %0d Gray codes", count);
    if (count == 0) begin
      bad++;
    end

    if (bad != 0) begin
      errors += bad;
      $display("ERROR %0d reference vectors do not match the testbench", bad);
    end
  endtask

  // Port rules: no transfer while in reset or in the first cycle after it, ingress held until taken
  int           port_errors = 0;
  int           reset_low_edges = 0;
  int           reset_high_edges = 0;
  logic         last_ingress_valid = 1'b0;
  logic         last_ingress_ready = 1'b0;
  logic [431:0] last_ingress_data = '0;
  int           egress_stall_cycles = 0;

  // Count edges as the reset synchronizer does: the pin change meets edge 1, the registers reset at edge 3,
  // and the first cycle after the reset ends at edge 3
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else if (reset_low_edges >= 3) begin
      reset_high_edges++;
      if (reset_high_edges > 3) begin
        reset_low_edges = 0;
      end
    end else begin
      reset_low_edges = 0;
    end
    if ((reset_low_edges >= 4 || (reset_low_edges >= 3 && reset_high_edges > 0)) && (egress_ready || ingress_valid)) begin
      port_errors++;
      $display("%0t ERROR egress_ready %b ingress_valid %b in core reset or in the first cycle after it", $realtime,
               egress_ready, ingress_valid);
    end

    // The reset clears the ingress registers too. Their gated metadata branch is forced on at edge 3 and clears them at
    // edge 4, so the zeros show from edge 5.
    if (reset_low_edges >= 5 && ingress_data !== '0) begin
      port_errors++;
      $display("%0t ERROR ingress_data %h in core reset or in the first cycle after it", $realtime,
               ingress_data[63:0]);
    end
    if (core_rst_n && reset_low_edges == 0 && last_ingress_valid && !last_ingress_ready &&
        (!ingress_valid || ingress_data !== last_ingress_data)) begin
      port_errors++;
      $display("%0t ERROR ingress word dropped or changed before it was taken", $realtime);
    end
    if (egress_valid && !egress_ready && core_rst_n) begin
      egress_stall_cycles++;
    end
    last_ingress_valid <= ingress_valid && core_rst_n;
    last_ingress_ready <= ingress_ready;
    last_ingress_data <= ingress_data;
  end

  // Design flits to corrupt on their way to the partner
  logic [2:0]   tx_corrupt_type;
  int           tx_corrupt_module;
  int           corrupt_requested;
  int           corrupt_done = 0;

  // Pick design flits of one type at the pins and corrupt them in the channel to the partner
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (corrupt_requested > corrupt_done && monitor_valid && monitor_good &&
        ((monitor_kind == K_FLIT && monitor_type == tx_corrupt_type) ||
         (monitor_kind == K_FLIT && tx_corrupt_type == 3'd7 && (monitor_type == T_DATA || monitor_type == T_CREDIT)) ||
         (monitor_kind == K_SKIP && tx_corrupt_type == T_SKIP))) begin
      tx_flip_tag[tx_corrupt_module] <= {1'b1, 31'(core_cycle - 1)};
      tx_flip[tx_corrupt_module] <= 1'b1;
      corrupt_done++;
      $display("%0t corrupting a %s flit on its way to the partner", $realtime,
               tb_type_name((monitor_kind == K_SKIP) ? T_SKIP : monitor_type));
    end
  end

  // Waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic set_clocks(input int offset_ppm);
    ppm = offset_ppm;
    core_period_fs = longint'(period_ns * 1.0e6);
    partner_period_fs = longint'(period_ns * 1.0e6 / (1.0 + real'(ppm) * 1.0e-6));
    partner_period_fs -= partner_period_fs % 4;
    ring_period_fs = 5 * core_period_fs;
    partner_offset_fs = core_period_fs / 4;
  endtask

  // Lay out phases, skew and lane delays. The receive clocks take the four quarter phases, because edges that
  // coincide cost no simulation time. A module on quarter 0 shares the partner's edge and samples its word a
  // cycle late, so it counts as a phase of one whole word.
  task automatic set_channel(input int round_trip, input int skew_words, input int lane_ui);
    int skew [4];
    int order [4];
    real written [4];
    real spread;
    for (int k = 0; k < 4; k++) begin
      order[k] = k;
    end
    order.shuffle();

    // The latest module has the earliest phase and the earliest module the next one, so the skew stays just
    // under the word count asked for
    if (skew_words > 0) begin
      skew[order[0]] = skew_words;
      rx_quarter[order[0]] = 1;
      skew[order[1]] = 0;
      rx_quarter[order[1]] = 2;
      skew[order[2]] = $urandom % skew_words;
      skew[order[3]] = $urandom % skew_words;
      rx_quarter[order[2]] = ($urandom % 2 == 0) ? 3 : 0;
      rx_quarter[order[3]] = 3 - rx_quarter[order[2]];
    end else begin
      for (int k = 0; k < 4; k++) begin
        skew[k] = 0;
        rx_quarter[order[k]] = k;
      end
    end

    tx_word_delay = round_trip / 2 - 4;
    for (int k = 0; k < 4; k++) begin
      rx_offset_fs[k] = partner_offset_fs + longint'(rx_quarter[k]) * (partner_period_fs / 4);
      rx_word_delay[k] = round_trip - round_trip / 2 - 4 - skew_words - (lane_ui + 7) / 8 + skew[k];
      if (rx_quarter[k] == 0) begin
        rx_word_delay[k]--;
      end
      written[k] = real'(skew[k]) + ((rx_quarter[k] == 0) ? 1.0 : real'(rx_quarter[k]) / 4.0);

      // Give a random data lane and both spares the largest delay, so every module lines up on it whatever
      // lanes are repaired
      for (int lane = 0; lane < 18; lane++) begin
        rx_lane_delay[k][5*lane +: 5] = 5'(lane_ui > 0 ? $urandom % (lane_ui + 1) : 0);
      end
      rx_lane_delay[k][5*($urandom % 16) +: 5] = 5'(lane_ui);
      rx_lane_delay[k][89:80] = {5'(lane_ui), 5'(lane_ui)};
    end
    spread = 0.0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (written[i] - written[j] > spread) begin
          spread = written[i] - written[j];
        end
      end
    end
    $display("channel: round trip %0d cycles, module delays %0d %0d %0d %0d words at quarters %0d %0d %0d %0d (skew %0.2f words), lanes up to %0d UI, %0d ppm",
             round_trip, skew[0], skew[1], skew[2], skew[3], rx_quarter[0], rx_quarter[1], rx_quarter[2], rx_quarter[3],
             spread, lane_ui, ppm);
  endtask

  // Change every reset pin on a falling edge of its own clock, so that the rising edge after it is edge 1
  task automatic reset_all();
    core_rst_n = 1'b0;
    rx_rst_n_0 = 1'b0;
    rx_rst_n_1 = 1'b0;
    rx_rst_n_2 = 1'b0;
    rx_rst_n_3 = 1'b0;
    ring_rst_n = 1'b0;
    partner_rst_n = 1'b0;
    wait_core(20);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring(4);
  endtask

  task automatic release_all();
    @(negedge rx_clk_0);
    rx_rst_n_0 = 1'b1;
    @(negedge rx_clk_1);
    rx_rst_n_1 = 1'b1;
    @(negedge rx_clk_2);
    rx_rst_n_2 = 1'b1;
    @(negedge rx_clk_3);
    rx_rst_n_3 = 1'b1;
    wait_core(3);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge partner_clk);
    partner_rst_n = 1'b1;

    // Take ingress words only once the core reset has acted, since the ports mean nothing before it
    ingress_mode = 0;
  endtask

  // Wait for a link-up after the given count of partner link-ups, with the design seen up too. A training that
  // times out and starts again means that an end failed to align, which no legal channel should cause.
  task automatic wait_link(input int timeout, input string what, input int ups_before, input int trainings = 1);
    int waited;
    waited = 0;
    status_watch = 1'b1;
    while (!(u_partner.link_ups > ups_before && u_partner.state == 4 && u_partner.partner_up) && waited < timeout) begin
      wait_core(1);
      waited++;
      if (waited == 3000) begin
        status_watch = 1'b0;
        report_alignment();
      end
    end
    status_watch = 1'b0;
    if (waited >= timeout) begin
      errors++;
      $display("%0t ERROR link not up %0d cycles after %s (partner state %0d)", $realtime, timeout, what, u_partner.state);
    end else begin
      $display("%0t link up, %0d cycles after %s", $realtime, waited, what);
      monitor_checks = 1'b1;
      if (u_partner.last_up_trainings > trainings) begin
        errors++;
        $display("%0t ERROR the link needed %0d trainings to come up after %s", $realtime, u_partner.last_up_trainings,
                 what);
      end
    end
  endtask

  task automatic traffic(input int rate, input int partner_rate);
    egress_rate = rate;
    partner_egress_rate = partner_rate;
    egress_limit = -1;
    partner_egress_limit = -1;
    egress_enable = rate > 0;
    partner_egress_enable = partner_rate > 0;
  endtask

  task automatic drain(input int timeout);
    int waited;
    egress_enable = 1'b0;
    partner_egress_enable = 1'b0;
    ingress_mode = 0;
    partner_ingress_mode = 0;
    waited = 0;
    while ((egress_valid || partner_eg_valid || outbound_pending != 0 || inbound_pending != 0) && waited < timeout) begin
      wait_core(1);
      waited++;
    end
    if (waited >= timeout) begin
      errors++;
      $display("%0t ERROR %0d outbound and %0d inbound words still outstanding after %0d cycles", $realtime,
               outbound_pending, inbound_pending, timeout);
    end

    // Let both ends return every credit and acknowledge every flit
    waited = 0;
    while ((u_partner.credits != TB_RXBUF || u_partner.owed != 0 || u_partner.tx_seq != u_partner.ack_base) &&
           waited < 2000) begin
      wait_core(1);
      waited++;
    end
    if (u_partner.credits != TB_RXBUF) begin
      errors++;
      $display("%0t ERROR the partner holds %0d credits of %0d once the link is quiet", $realtime, u_partner.credits,
               TB_RXBUF);
    end
    $display("%0t drained: %0d words out, %0d words in (%0d DATA at the pins)", $realtime, outbound_delivered, inbound_delivered, tx_data_flits);
  endtask

  // Drive controls on the falling edge, away from the edges that sample them
  task automatic partner_injection(input logic [2:0] kind, input int module_index, input int count);
    @(negedge partner_clk);
    partner_inject_type = kind;
    partner_inject_module = 2'(module_index);
    partner_inject_count = count;
    partner_inject = 1'b1;
    @(negedge partner_clk);
    partner_inject = 1'b0;
  endtask

  task automatic design_injection(input logic [2:0] kind, input int module_index, input int count);
    @(negedge core_clk);
    tx_corrupt_type = kind;
    tx_corrupt_module = module_index;
    corrupt_requested = corrupt_done + count;
  endtask

  task automatic partner_retrain_request();
    @(negedge partner_clk);
    partner_retrain = 1'b1;
    @(negedge partner_clk);
    partner_retrain = 1'b0;
    partner_hold_acks = 1'b0;
    partner_ignore_acks = 1'b0;
  endtask

  // Flip one random bit of one word in the channel to the design, on a lane that module k uses
  task automatic rx_bit_error(input int k);
    rx_flip_mask[k] = 144'(1) << ($urandom % 128);
    case (k)
      0: begin
        @(negedge rx_clk_0);
        rx_flip[0] = 1'b1;
        @(negedge rx_clk_0);
        rx_flip[0] = 1'b0;
      end
      1: begin
        @(negedge rx_clk_1);
        rx_flip[1] = 1'b1;
        @(negedge rx_clk_1);
        rx_flip[1] = 1'b0;
      end
      2: begin
        @(negedge rx_clk_2);
        rx_flip[2] = 1'b1;
        @(negedge rx_clk_2);
        rx_flip[2] = 1'b0;
      end
      default: begin
        @(negedge rx_clk_3);
        rx_flip[3] = 1'b1;
        @(negedge rx_clk_3);
        rx_flip[3] = 1'b0;
      end
    endcase
  endtask

  task automatic rx_reset_pulse(input int k, input int cycles);
    case (k)
      0: begin
        @(negedge rx_clk_0);
        rx_rst_n_0 = 1'b0;
        repeat (cycles) @(negedge rx_clk_0);
        rx_rst_n_0 = 1'b1;
      end
      1: begin
        @(negedge rx_clk_1);
        rx_rst_n_1 = 1'b0;
        repeat (cycles) @(negedge rx_clk_1);
        rx_rst_n_1 = 1'b1;
      end
      2: begin
        @(negedge rx_clk_2);
        rx_rst_n_2 = 1'b0;
        repeat (cycles) @(negedge rx_clk_2);
        rx_rst_n_2 = 1'b1;
      end
      default: begin
        @(negedge rx_clk_3);
        rx_rst_n_3 = 1'b0;
        repeat (cycles) @(negedge rx_clk_3);
        rx_rst_n_3 = 1'b1;
      end
    endcase
    $display("%0t receive reset %0d released", $realtime, k);
  endtask

  task automatic summary();
    $display("design sent: %0d DATA, %0d CREDIT, %0d IDLE, %0d NAK, %0d REPLAY, %0d TRAIN, %0d SKIP, %0d failed",
             tx_data_flits, tx_credit_flits, tx_idle_flits, tx_nak_flits, tx_replay_flits, tx_train_flits, skip_seen,
             tx_failed_slots);
    $display("design link-ups at the pins: %0d trainings, %0d link-ups (%0d fresh)", design_trainings, design_link_ups,
             design_fresh_restarts);
    $display("partner: %0d DATA sent, %0d received, %0d NAKs, %0d REPLAYs, %0d CRC errors, %0d copies dropped, %0d SKIP faults, %0d retrains, %0d link-ups (%0d fresh)",
             u_partner.data_sent, u_partner.data_received, u_partner.naks_sent, u_partner.replays_sent,
             u_partner.crc_errors, u_partner.seq_drops, u_partner.skip_faults, u_partner.retrains, u_partner.link_ups,
             u_partner.fresh_restarts);
    $display("partner's flag checks: %0d design TRAIN flits after its fresh echo, %0d first up flags of a training",
             u_partner.fresh_echo_checks, u_partner.up_flag_checks);
    $display("scoreboards: outbound %0d delivered, %0d lost, %0d errors; inbound %0d delivered, %0d lost, %0d errors",
             outbound_delivered, outbound_lost, outbound_errors, inbound_delivered, inbound_lost, inbound_errors);
    $display("spare lanes: %0d unused, %0d failed and %0d carrying words checked, %0d words of failed data lanes, %0d map changes, %0d errors",
             spare_unused_words, spare_failed_words, spare_carrying_words, failed_lane_words, map_changes, spare_errors);
  endtask

  // A run must check every spare state that it sets up
  task automatic check_spare_states();
    string missing;
    missing = "";
    if (spare_expect[0] && spare_unused_words == 0) begin
      missing = {missing, " unused"};
    end
    if (spare_expect[1] && spare_failed_words == 0) begin
      missing = {missing, " failed"};
    end
    if (spare_expect[2] && spare_carrying_words == 0) begin
      missing = {missing, " carrying"};
    end
    if (spare_expect[3] && map_changes == 0) begin
      missing = {missing, " changed"};
    end
    if (missing != "") begin
      errors++;
      $display("ERROR no spare word checked in a state that the run sets up:%s", missing);
    end
  endtask

  task automatic finish_run();
    int total;
    check_spare_states();
    summary();
    total = errors + outbound_errors + inbound_errors + partner_errors + monitor_errors + port_errors + spare_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d in the run, %0d outbound, %0d inbound, %0d at the partner, %0d at the pins, %0d on the spares, %0d at the ports",
               errors, outbound_errors, inbound_errors, partner_errors, monitor_errors, spare_errors, port_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Workload: sustained traffic both ways at equal frequencies and the longest round trip
  task automatic run_workload();
    int tx_start;
    int rx_start;
    int window;
    set_clocks(0);
    set_channel(160, EB_DEPTH - 4, 16);
    reset_all();
    release_all();
    wait_link(6000, "reset", 0);
    clear_status();
    latency_enable = 1'b1;
    traffic(100, 100);
    wait_core(2048);

    // Measure both directions over whole SKIP periods
    window = 8 * 1024;
    tx_start = tx_data_flits;
    rx_start = ingress_taken;
    wait_core(window);
    $display("FIGURE tx_flits_per_1024_cycles %0d", (tx_data_flits - tx_start) * 1024 / window);
    $display("FIGURE rx_flits_per_1024_cycles %0d", (ingress_taken - rx_start) * 1024 / window);
    if ((tx_data_flits - tx_start) * 1024 / window < 1023 || (ingress_taken - rx_start) * 1024 / window < 1023) begin
      errors++;
      $display("ERROR throughput below 1023 flits per 1024 cycles");
    end

    // Egress backpressure from random ready on both ingress ports
    latency_enable = 1'b0;
    traffic(80, 80);
    ingress_mode = 1;
    ingress_rate = 60;
    partner_ingress_mode = 1;
    partner_ingress_rate = 50;
    wait_core(3000);
    if (egress_stall_cycles == 0) begin
      errors++;
      $display("ERROR egress never saw backpressure");
    end
    drain(4000);
    check_clean("after the workload");
    report_latency();
  endtask

  // Idle: after a burst, egress empty and ingress held, the design sends only IDLE and SKIP. A core reset ends the run.
  task automatic run_idle();
    real idle_start;
    real idle_end;
    set_clocks(0);
    set_channel(100, 2, 8);
    reset_all();
    release_all();
    wait_link(6000, "reset", 0);
    clear_status();

    // Send a burst each way while the design's ingress is held
    latency_enable = 1'b1;
    ingress_mode = 2;
    egress_limit = 300;
    partner_egress_limit = 200;
    egress_rate = 100;
    partner_egress_rate = 100;
    egress_enable = 1'b1;
    partner_egress_enable = 1'b1;
    wait_core(1500);
    egress_enable = 1'b0;
    partner_egress_enable = 1'b0;
    latency_enable = 1'b0;
    if (outbound_pending != 0 || inbound_delivered != 0) begin
      errors++;
      $display("ERROR burst not settled: %0d outbound outstanding, %0d inbound delivered", outbound_pending,
               inbound_delivered);
    end

    // Watch the idle link for three SKIP periods
    idle_only = 1'b1;
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    wait_core(3 * 1024 + 100);
    idle_end = $realtime;
    $display("FIGURE idle_end_ns %0d", int'(idle_end));
    idle_only = 1'b0;
    $display("idle: last ack %0d, %0d SKIPs seen", last_ack, skip_seen);

    // Send the last burst word again after the gap; a bank that missed the change would send zeros
    egress_repeat = 1'b1;
    egress_limit = 301;
    egress_enable = 1'b1;
    wait_core(400);
    egress_enable = 1'b0;
    egress_repeat = 1'b0;
    ingress_mode = 0;
    drain(3000);
    if (outbound_delivered != 301) begin
      errors++;
      $display("ERROR %0d words delivered to the partner, 301 sent", outbound_delivered);
    end
    check_clean("after the idle run");
    report_latency();

    // Core reset on the quiet link. The receive metadata branch has stopped with the last burst word in the ingress
    // registers, and the port rules check that the reset clears them all the same.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(12);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(4);
  endtask

  // One offset for all four receive clocks, largest module skew
  task automatic run_ppm(input int offset_ppm);
    int partner_slots;
    int core_cycles;
    set_clocks(offset_ppm);
    set_channel(120, EB_DEPTH - 4, 16);
    reset_all();
    release_all();
    wait_link(6000, "reset", 0);
    clear_status();
    latency_enable = 1'b1;
    traffic(100, 100);
    partner_slots = u_partner.slots_sent;
    core_cycles = core_cycle;
    wait_core(12000);
    ingress_mode = 1;
    ingress_rate = 90;
    wait_core(2000);
    partner_slots = u_partner.slots_sent - partner_slots;
    core_cycles = core_cycle - core_cycles;
    $display("%0t the partner sent %0d slots in %0d core cycles: %0d SKIP drops or %0d bubbles were needed",
             $realtime, partner_slots, core_cycles, (partner_slots > core_cycles) ? partner_slots - core_cycles : 0,
             (partner_slots < core_cycles) ? core_cycles - partner_slots : 0);
    latency_enable = 1'b0;
    drain(4000);
    check_clean("after the ppm run");
    report_latency();
  endtask

  // Errors on every flit type in both directions
  task automatic run_errors();
    logic [31:0] value;
    int drops;
    int ups;
    int naks;
    int replays;
    set_clocks(0);
    set_channel(120, 2, 12);
    reset_all();
    release_all();
    wait_link(6000, "reset", 0);
    clear_status();
    naks = tx_nak_flits;
    replays = tx_replay_flits;
    traffic(40, 40);
    ingress_mode = 1;
    ingress_rate = 85;
    wait_core(600);

    // Into the design: one flit of each type, then two DATA flits in a row
    partner_injection(T_DATA, 0, 1);
    wait_core(600);
    partner_injection(T_CREDIT, 1, 1);
    wait_core(600);
    partner_injection(T_IDLE, 2, 1);
    wait_core(600);
    partner_injection(T_DATA, 3, 2);
    wait_core(600);

    // Into the partner: one flit of each type
    design_injection(T_DATA, 0, 1);
    wait_core(600);
    design_injection(T_CREDIT, 1, 1);
    wait_core(600);
    design_injection(T_IDLE, 2, 1);
    wait_core(600);

    // A lost NAK each way: the NAK timer or the no-progress timer must recover
    design_injection(T_NAK, 3, 1);
    partner_injection(T_DATA, 1, 1);
    wait_core(1500);
    partner_injection(T_NAK, 2, 1);
    design_injection(T_DATA, 2, 1);
    wait_core(1500);

    // A lost REPLAY each way, with the REPLAY picked once the flit error has gone out
    design_injection(T_DATA, 1, 1);
    wait (corrupt_done == corrupt_requested);
    design_injection(T_REPLAY, 0, 1);
    wait_core(1500);
    partner_injection(T_DATA, 0, 1);
    wait (u_partner.injections_left == 0);
    partner_injection(T_REPLAY, 1, 1);
    wait_core(1500);
    if (corrupt_done != corrupt_requested || u_partner.injections_left != 0) begin
      errors++;
      $display("ERROR not every requested flit was corrupted (%0d, %0d left)", corrupt_requested - corrupt_done,
               u_partner.injections_left);
    end

    // Acks held back until the no-progress timer replays, then let past the replay pointer, each way
    drops = u_partner.seq_drops;
    partner_hold_acks = 1'b1;
    wait_core(700);
    partner_hold_acks = 1'b0;
    wait_core(1500);
    if (u_partner.seq_drops == drops) begin
      errors++;
      $display("ERROR held acks started no replay of acknowledged flits");
    end
    drops = u_partner.replays_by_timer;
    partner_ignore_acks = 1'b1;
    wait_core(700);
    partner_ignore_acks = 1'b0;
    wait_core(1500);
    if (u_partner.replays_by_timer == drops) begin
      errors++;
      $display("ERROR ignored acks started no replay at the partner");
    end

    // Check the design's counts before the retraining below adds to them
    read_fresh(TOP_NODE, CRC_ERROR_COUNT, value);
    if (value != 32'd9) begin
      errors++;
      $display("ERROR CRC error count %0d after 9 failed flits", value);
    end
    ring_expect(TOP_NODE, NAK_SENT_COUNT, '1, 32'(tx_nak_flits - naks), "NAK count against the NAKs at the pins");
    ring_expect(0, SLICE_CRC_ERRORS, '1, 32'd2, "CRC errors of module 0");
    ring_expect(1, SLICE_CRC_ERRORS, '1, 32'd3, "CRC errors of module 1");
    ring_expect(2, SLICE_CRC_ERRORS, '1, 32'd2, "CRC errors of module 2");
    ring_expect(3, SLICE_CRC_ERRORS, '1, 32'd2, "CRC errors of module 3");
    ring_read(TOP_NODE, REPLAY_COUNT, value);
    if (int'(value) < tx_replay_flits - replays) begin
      errors++;
      $display("ERROR %0d replays counted, %0d REPLAY flits sent", value, tx_replay_flits - replays);
    end
    ring_read(TOP_NODE, SEQ_DROP_COUNT, value);
    $display("%0t %0d NAKs and %0d REPLAYs sent, %0d copies dropped", $realtime, tx_nak_flits - naks,
             tx_replay_flits - replays, value);
    if (value == 32'd0) begin
      errors++;
      $display("ERROR the design dropped no copy after the partner's acks overtook its replay");
    end

    // A corrupted SKIP slice in one module each way, and TRAIN flits lost in the retraining that follows
    ups = u_partner.link_ups;
    partner_injection(T_SKIP, 2, 1);
    wait (u_partner.injections_left == 0);
    partner_injection(T_TRAIN, 1, 3);
    wait_link(6000, "a SKIP fault in module 2", ups);
    wait_core(1000);
    ring_expect(TOP_NODE, SKIP_FAULT_COUNT, '1, 32'd1, "SKIP fault count");
    ring_expect(2, SLICE_SKIP_FAULTS, '1, 32'd1, "SKIP faults of module 2");
    ring_expect(1, SLICE_SKIP_FAULTS, '1, 32'd0, "SKIP faults of module 1");
    ups = u_partner.link_ups;
    design_injection(T_SKIP, 3, 1);
    wait (corrupt_done == corrupt_requested);
    design_injection(T_TRAIN, 0, 3);
    wait_link(6000, "a SKIP fault at the partner", ups);
    wait_core(1000);

    // The 16-bit SKIP counts stop only at 0xFFFF, out of reach of a run, so check that they hold still between faults
    ring_expect(TOP_NODE, SKIP_FAULT_COUNT, '1, 32'd1, "SKIP fault count after a second training");
    ring_expect(2, SLICE_SKIP_FAULTS, '1, 32'd1, "SKIP faults of module 2 after a second training");
    read_fresh(TOP_NODE, ERROR_STATUS, value);
    if ((value[4:0] & 5'b10111) != 5'b10011) begin
      errors++;
      $display("ERROR error status %h after the error run", value);
    end

    // Single bit errors in the channel at random places and times
    for (int i = 0; i < 6; i++) begin
      rx_bit_error($urandom % 4);
      wait_core(600 + $urandom % 400);
    end
    wait_core(1000);
    drain(5000);
    if (corrupt_done != 11) begin
      errors++;
      $display("ERROR %0d design flits corrupted, 11 requested", corrupt_done);
    end
    check_link_status("after the errors");
  endtask

  // Credits: both ingress pipelines stalled until both ends run out of credit, then released
  task automatic run_credits();
    int sent_before;
    set_clocks(0);
    set_channel(140, 2, 16);
    reset_all();
    release_all();
    wait_link(6000, "reset", 0);
    clear_status();
    latency_enable = 1'b1;
    traffic(100, 100);
    ingress_mode = 2;
    partner_ingress_mode = 2;
    wait_core(2500);
    sent_before = egress_sent;
    wait_core(500);
    if (egress_sent != sent_before || u_partner.credits != 0) begin
      errors++;
      $display("ERROR egress still flowing with both ingress ports stalled (%0d words, partner credits %0d)",
               egress_sent - sent_before, u_partner.credits);
    end
    if (u_partner.receive_buffer.size() != TB_RXBUF) begin
      errors++;
      $display("ERROR partner receive buffer holds %0d of %0d entries", u_partner.receive_buffer.size(), TB_RXBUF);
    end

    // Release both, then random ready, then a sink that waits for valid
    ingress_mode = 0;
    partner_ingress_mode = 0;
    wait_core(2000);
    ingress_mode = 1;
    ingress_rate = 40;
    partner_ingress_mode = 1;
    partner_ingress_rate = 70;
    wait_core(3000);
    ingress_mode = 3;
    ingress_rate = 80;
    traffic(60, 60);
    wait_core(3000);
    latency_enable = 1'b0;
    drain(5000);
    check_clean("after the credit run");
    report_latency();
  endtask

  // Retrain of the design while the partner, aligned, still echoes the design's previous training. The design's words
  // fail on one module on their way to the partner meanwhile, so the partner keeps its aligned flag with the old echo
  // for longer than the design takes to align again, and the design must wait in READY for the new echo.
  task automatic retrain_under_old_echo(input int k);
    int ups;
    int old_session;
    int waited;
    logic held;
    ups = u_partner.link_ups;
    old_session = int'(design_train_flags[4:3]);
    partner_retrain_request();
    waited = 0;
    while (!(u_partner.state == 2 && int'(design_train_flags[4:3]) != old_session) && waited < 3000) begin
      wait_core(1);
      waited++;
    end
    if (waited >= 3000) begin
      errors++;
      $display("%0t ERROR the partner did not align within 3000 cycles of its retrain (state %0d)", $realtime,
               u_partner.state);
      finish_run();
    end
    old_session = int'(design_train_flags[4:3]);

    // Fail the design's words on module k from the partner's alignment on, then retrain the design
    @(negedge core_clk);
    tx_flip_tag[k] = 32'd0;
    tx_flip[k] = 1'b1;
    $display("%0t partner aligned, echoing session %0d; design words on module %0d fail from now on", $realtime,
             u_partner.peer_session, k);
    design_retrain();

    // Wait for the design's aligned flag in its new training, sent while the partner still echoes the old session
    waited = 0;
    while (!(design_train_flags[F_ALIGNED] && int'(design_train_flags[4:3]) != old_session) && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    held = u_partner.state == 2 && int'(u_partner.peer_session) == old_session;
    $display("%0t design aligned in session %0d, the partner in state %0d echoing session %0d", $realtime,
             design_train_flags[4:3], u_partner.state, u_partner.peer_session);
    if (waited >= 2000 || !held) begin
      errors++;
      $display("%0t ERROR the run missed its case: the design did not align again while the partner echoed its old session",
               $realtime);
    end

    // Keep the partner on the old echo for 200 more cycles, in which the design must not send its up flag, then let the
    // design's words through
    for (int cycle = 0; cycle < 200; cycle++) begin
      wait_core(1);
      if (design_train_flags[F_UP] && int'(design_train_flags[4:3]) != old_session && held) begin
        held = 1'b0;
        errors++;
        $display("%0t ERROR the design sent its up flag in session %0d while the partner still echoed session %0d",
                 $realtime, design_train_flags[4:3], old_session);
      end
    end
    @(negedge core_clk);
    tx_flip[k] = 1'b0;
    wait_link(6000, $sformatf("a design retrain under the old echo, module %0d", k), ups);
    wait_core(1000);
  endtask

  // Retraining in mid-traffic from either end, also while the other end comes up or still echoes an old session, a
  // partner core reset whose first TRAIN frame is lost, and a partner core reset held over a retrain with lane 15 moved
  task automatic run_retrain();
    int ups;
    int fresh;
    int going_up;
    int flush;
    int moved;
    set_clocks(0);
    set_channel(120, 2, 10);
    reset_all();
    release_all();
    wait_link(6000, "reset", 0);
    traffic(90, 90);
    ingress_mode = 1;
    ingress_rate = 80;
    partner_ingress_mode = 1;
    partner_ingress_rate = 80;
    wait_core(1500);

    // Retrain from the ring, and a second request while training, which is ignored
    ups = u_partner.link_ups;
    fresh = u_partner.fresh_restarts;
    design_retrain();
    ring_write(TOP_NODE, LINK_CONTROL, 32'd1);
    wait_link(6000, "a retrain request on the ring", ups);
    wait_core(1500);
    if (u_partner.link_ups != ups + 1 || u_partner.fresh_restarts != fresh) begin
      errors++;
      $display("ERROR %0d link-ups (%0d fresh) after one retrain request", u_partner.link_ups - ups,
               u_partner.fresh_restarts - fresh);
    end

    // Retrain from the partner
    ups = u_partner.link_ups;
    partner_retrain_request();
    wait_link(6000, "a retrain request at the partner", ups);
    wait_core(1500);
    if (u_partner.fresh_restarts != fresh) begin
      errors++;
      $display("ERROR a retrain without a reset restarted the sequence");
    end

    // The first sequenced flit after a link-up fails, in each direction
    ups = u_partner.link_ups;
    design_retrain();
    design_injection(3'd7, 1, 1);
    wait (u_partner.state != 4);
    partner_injection(3'd7, 2, 1);
    wait_link(6000, "a retrain with the first flits failing", ups);
    wait_core(1500);
    if (corrupt_done != corrupt_requested || u_partner.injections_left != 0) begin
      errors++;
      $display("ERROR no sequenced flit after the link-up to corrupt");
    end

    // A retrain at the partner while the design comes up, then one at the design while the partner comes up
    ups = u_partner.link_ups;
    design_retrain();
    going_up = tx_train_up_flits;
    wait (tx_train_up_flits != going_up);
    partner_retrain_request();
    wait_link(6000, "a partner retrain while the design came up", ups, 2);
    wait_core(1500);
    ups = u_partner.link_ups;
    partner_retrain_request();
    wait (u_partner.state == 3);
    ring_write(TOP_NODE, LINK_CONTROL, 32'd1);
    wait_link(6000, "a design retrain while the partner came up", ups, 2);
    wait_core(1500);
    retrain_under_old_echo(1);
    if (u_partner.fresh_restarts != fresh) begin
      errors++;
      $display("ERROR a retrain without a reset restarted the sequence");
    end

    // Partner core reset with its first TRAIN frame lost. Words sent before the reset by the partner and before
    // the link-up by the design may be lost, but never repeated or reordered.
    ups = u_partner.link_ups;
    @(negedge partner_clk);
    partner_rst_n = 1'b0;
    repeat (10) @(negedge partner_clk);
    partner_rst_n = 1'b1;
    inbound_loss_mark = inbound_pushed;
    partner_injection(T_TRAIN, 0, 16);
    wait_link(6000, "a partner core reset", ups);
    outbound_loss_mark = outbound_pushed;
    if (u_partner.fresh_restarts != fresh + 1) begin
      errors++;
      $display("ERROR the partner's core reset did not give a fresh restart");
    end
    wait_core(500);

    // Partner core reset held while the last flits leave the channel, logical lane 15 of every module moved by half
    // a word, and a retrain whose lane search starts on the partner's zeros. Every candidate is then a real marker,
    // so no module may go back to the bit search, and lane 15 must not keep the slip it had before the move.
    ups = u_partner.link_ups;
    @(negedge partner_clk);
    partner_rst_n = 1'b0;
    flush = 0;
    for (int k = 0; k < 4; k++) begin
      if (rx_word_delay[k] > flush) begin
        flush = rx_word_delay[k];
      end
    end
    wait_core(flush + 16);
    for (int k = 0; k < 4; k++) begin
      moved = int'(rx_lane_delay[k][5*receive_lane(k, 15) +: 5]);
      moved = (moved + 4 > 16) ? moved - 4 : moved + 4;
      rx_lane_delay[k][5*receive_lane(k, 15) +: 5] = 5'(moved);
    end
    design_retrain();
    search_restart_check = 1'b1;
    status_watch = 1'b1;
    wait_core(150);
    @(negedge partner_clk);
    partner_rst_n = 1'b1;
    inbound_loss_mark = inbound_pushed;
    wait_link(6000, "a retrain searched on a partner held in reset", ups);
    search_restart_check = 1'b0;
    outbound_loss_mark = outbound_pushed;
    for (int k = 0; k < 4; k++) begin
      check_found_offsets(k);
    end
    wait_core(1500);
    drain(5000);
    check_link_status("after the retrains");
  endtask

  // Each clock domain's reset alone in mid-traffic, with repaired lanes in both directions
  task automatic run_resets();
    logic [31:0] value;
    int ups;
    int crc;
    set_clocks(0);
    set_channel(100, 2, 12);
    spare_expect = 4'b1101;
    reset_all();
    repair_lanes(1, 18'h00020, 2, 18'h00400);
    repair_lanes(0, 18'h00100, 3, 18'h00008);
    release_all();
    wait_link(6000, "reset", 0);
    clear_status();
    traffic(90, 90);
    ingress_mode = 1;
    ingress_rate = 85;
    wait_core(1000);

    // Each receive domain alone: the link retrains and resumes without loss
    for (int k = 0; k < 4; k++) begin
      ups = u_partner.link_ups;
      rx_reset_pulse(k, 12);
      wait_link(6000, $sformatf("receive reset %0d", k), ups);
      wait_core(800);
    end
    read_fresh(TOP_NODE, ERROR_STATUS, value);
    if (value[8:5] != 4'hF || !value[4]) begin
      errors++;
      $display("ERROR error status %h after four receive resets", value);
    end

    // One module one word later, then back
    ups = u_partner.link_ups;
    rx_word_delay[2] = rx_word_delay[2] + 1;
    wait_link(8000, "a module delay step", ups);
    wait_core(800);
    ups = u_partner.link_ups;
    rx_word_delay[2] = rx_word_delay[2] - 1;
    wait_link(8000, "a module delay step back", ups);
    wait_core(800);

    // Core reset alone with the partner's ingress stalled. Words taken by the design before the reset ends and
    // words sent by the partner before the link is up again may be lost.
    partner_ingress_mode = 2;
    wait_core(600);
    ups = u_partner.link_ups;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(12);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    outbound_loss_mark = outbound_pushed;
    wait_link(6000, "a core reset", ups);
    inbound_loss_mark = inbound_pushed;
    wait_core(1000);
    partner_ingress_mode = 1;
    partner_ingress_rate = 70;
    wait_core(1500);

    // Ring reset alone: traffic goes on, a word in the first cycle after it is performed, and a later
    // training keeps the repaired lanes although the ring-side maps are gone
    crc = u_partner.crc_errors;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(10);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_read(TOP_NODE, LINK_STATUS, value);
    wait_core(1000);
    read_fresh(TOP_NODE, ERROR_STATUS, value);
    if (value != 32'd0 || u_partner.crc_errors != crc) begin
      errors++;
      $display("ERROR error status %h and %0d CRC errors at the partner after a ring reset", value,
               u_partner.crc_errors - crc);
    end
    ups = u_partner.link_ups;
    design_retrain();
    wait_link(6000, "a retrain after the ring reset", ups);
    wait_core(1000);

    // A receive reset returns the module's map to the default, and with the ring-side map gone no training reloads
    // it, so the failed lane must come back into use
    rx_lane_failed[0] = '0;
    partner_tx_map[17:0] = '0;
    ups = u_partner.link_ups;
    rx_reset_pulse(0, 12);
    wait_link(6000, "a receive reset with no valid map", ups);
    wait_core(1000);
    drain(5000);
    check_link_status("after the resets");
  endtask

  // Register ring: all five nodes, ring timing, sticky bits and counters
  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    int naks;
    set_clocks(0);
    set_channel(80, 1, 6);
    spare_expect = 4'b1101;
    reset_all();

    // A word sampled at edge k leaves after edge k+4, and every node passes it
    ring_timing_check();
    for (int node = 0; node < 16; node++) begin
      ring_access(1'b0, node, 'h7FF, 32'hC0DE0000 + 32'(node), value);
      if (value != ((node < 5) ? 32'd0 : 32'hC0DE0000 + 32'(node))) begin
        errors++;
        $display("ERROR read of the unused index in node %0d gave %h", node, value);
      end
    end
    ring_write(TOP_NODE, 'h7FF, 32'hFFFFFFFF);
    ring_expect(TOP_NODE, 'h7FF, '1, 32'd0, "a write to an unused index");
    ring_back_to_back();

    // Partition status while the receive domains are held in reset, and a write and read in consecutive cycles
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(100);
    read_fresh(TOP_NODE, LINK_STATUS, value);
    if (value[10:7] != 4'hF || value[0]) begin
      errors++;
      $display("ERROR link status %h with every receive domain in reset", value);
    end
    for (int k = 0; k < 4; k++) begin
      ring_write(k, SLICE_STATUS, 32'hFFFFFFFF);
      read_fresh(k, SLICE_STATUS, value);
      if (value[15:8] != 8'(EB_DEPTH) || !value[0] || value[31:16] != 16'd0) begin
        errors++;
        $display("ERROR module %0d status %h in reset", k, value);
      end
      ring_write_read(k, RX_REPAIR, 32'h00000000, value);
      if (value != 32'h80000000) begin
        errors++;
        $display("ERROR module %0d map read right after its write gave %h", k, value);
      end
    end

    release_all();
    wait_link(6000, "reset", 0);
    traffic(80, 80);
    wait_core(1000);
    check_status_bits();
    for (int k = 0; k < 4; k++) begin
      read_fresh(k, SLICE_STATUS, value);
      if (value[6:0] != 7'b1001010 || value[15:8] != 8'(EB_DEPTH)) begin
        errors++;
        $display("ERROR module %0d status %h with the link up", k, value);
      end
    end

    // Sticky bits: a CRC error sets one, reads keep it, a zero write keeps it and a one clears it
    ring_write(TOP_NODE, ERROR_STATUS, 32'h1FF);
    ring_expect(TOP_NODE, ERROR_STATUS, '1, 32'd0, "error status after clearing");
    ring_write(TOP_NODE, CRC_ERROR_COUNT, 32'd0);
    ring_write(TOP_NODE, NAK_SENT_COUNT, 32'd0);
    ring_write(TOP_NODE, REPLAY_COUNT, 32'd0);
    for (int k = 0; k < 4; k++) begin
      ring_write(k, SLICE_CRC_ERRORS, 32'd0);
    end
    wait_ring(12);
    naks = tx_nak_flits;
    for (int i = 0; i < 3; i++) begin
      partner_injection(T_DATA, i, 1);
      wait_core(1200);
    end
    read_fresh(TOP_NODE, ERROR_STATUS, first);
    ring_read(TOP_NODE, ERROR_STATUS, second);
    if (!first[0] || !second[0]) begin
      errors++;
      $display("ERROR crc_error bit reads %b then %b after three CRC errors", first[0], second[0]);
    end
    ring_write(TOP_NODE, ERROR_STATUS, 32'd0);
    ring_expect(TOP_NODE, ERROR_STATUS, 32'h1, 32'h1, "crc_error after writing zero");
    ring_write(TOP_NODE, ERROR_STATUS, 32'h1);
    ring_expect(TOP_NODE, ERROR_STATUS, 32'h1, 32'h0, "crc_error after writing one");

    // Counters: three isolated errors count three, and each NAK sent counts once
    ring_expect(TOP_NODE, CRC_ERROR_COUNT, '1, 32'd3, "CRC error count");
    ring_expect(TOP_NODE, NAK_SENT_COUNT, '1, 32'(tx_nak_flits - naks), "NAK count against the NAKs at the pins");
    for (int k = 0; k < 4; k++) begin
      ring_expect(k, SLICE_CRC_ERRORS, '1, (k < 3) ? 32'd1 : 32'd0, $sformatf("CRC errors of module %0d", k));
    end
    ring_read(TOP_NODE, REPLAY_COUNT, value);
    $display("%0t replays started %0d, REPLAY flits received %0d", $realtime, value, u_partner.replays_sent);
    ring_write(TOP_NODE, CRC_ERROR_COUNT, 32'h1234);
    read_fresh(TOP_NODE, CRC_ERROR_COUNT, value);
    if (value != 32'd0) begin
      errors++;
      $display("ERROR CRC error count %0d after a clear", value);
    end

    // A zero write to the link control does nothing
    ring_write(TOP_NODE, LINK_CONTROL, 32'd0);
    ring_expect(TOP_NODE, LINK_CONTROL, '1, 32'd0, "link control after writing zero");
    ring_late_answer();
    drain(4000);
    check_link_status("in the ring run");
  endtask

  // New maps for every module, with the ring clock stopped over a training start. Each domain waits 128 cycles for
  // the ring side to answer, so an answer that arrives about 105 cycles after the start must still load the maps.
  task automatic ring_late_answer();
    int ups;
    int words;
    int crc;
    int naks;
    real started;
    logic [17:0] receive_mask;
    logic [17:0] transmit_mask;
    for (int k = 0; k < 4; k++) begin
      receive_mask = 18'(1) << (2 + k);
      transmit_mask = 18'(1) << (10 + k);
      ring_write(k, RX_REPAIR, repair_word(receive_mask));
      ring_write(k, TX_REPAIR, repair_word(transmit_mask));
      partner_tx_map[18*k +: 18] = receive_mask;
      partner_rx_map[18*k +: 18] = transmit_mask;
    end
    wait_ring(2);

    // Stop the ring and let the partner start a training, which the design joins
    @(negedge ring_clock_free);
    ring_clock_on = 1'b0;
    ups = u_partner.link_ups;
    words = tx_training_words;
    partner_retrain_request();
    wait (tx_training_words != words);

    // The training start follows the first training word at the pins by the 8 cycles of START, less the transmit
    // pipeline. The ring side answers about three ring cycles after its clock runs again.
    started = $realtime + 4.0 * period_ns;
    while ($realtime < started + 93.0 * period_ns) begin
      @(negedge ring_clock_free);
    end
    ring_clock_on = 1'b1;
    $display("%0t ring clock running again, %0d ns after the estimated training start", $realtime, int'(($realtime - started)));
    wait_link(8000, "a training with the ring clock stopped", ups);
    wait_core(500);

    // Maps written again, and the ring clock stopped until the link is up on the maps in use. The answer that
    // comes after the time-out must change no lane, so the link carries on without a CRC error.
    for (int k = 0; k < 4; k++) begin
      ring_write(k, RX_REPAIR, 32'd0);
      ring_write(k, TX_REPAIR, 32'd0);
    end
    wait_ring(2);
    @(negedge ring_clock_free);
    ring_clock_on = 1'b0;
    ups = u_partner.link_ups;
    partner_retrain_request();
    wait_link(8000, "a training with the ring clock stopped throughout", ups);
    wait_core(200);
    crc = u_partner.crc_errors;
    naks = tx_nak_flits;
    @(negedge ring_clock_free);
    ring_clock_on = 1'b1;
    $display("%0t ring clock running again with the link up", $realtime);
    wait_core(1500);
    if (u_partner.crc_errors != crc || tx_nak_flits != naks || u_partner.link_ups != ups + 1 || u_partner.state != 4) begin
      errors++;
      $display("%0t ERROR an answer after the time-out disturbed the link: %0d CRC errors at the partner, %0d NAKs, %0d link-ups",
               $realtime, u_partner.crc_errors - crc, tx_nak_flits - naks, u_partner.link_ups - ups);
    end
  endtask


  // Time one read through the ring in edges
  task automatic ring_timing_check();
    int edges;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_addr = {4'(TOP_NODE), 12'(LINK_STATUS)};
    ring_in_data = 32'd0;
    @(posedge ring_clk);
    edges = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (!ring_out_valid && edges < 16) begin
      @(posedge ring_clk);
      edges++;
    end
    if (edges != 5 || ring_out_addr != {4'hF, 12'(LINK_STATUS)}) begin
      errors++;
      $display("ERROR ring word left after %0d edges with address %h", edges, ring_out_addr);
    end
  endtask

  // A write and a read of one register in consecutive ring cycles
  task automatic ring_write_read(input int node, input int index, input logic [31:0] data, output logic [31:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr = {4'(node), 12'(index)};
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_write = 1'b0;
    ring_in_data = 32'd0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    value = 32'hDEADDEAD;
    repeat (8) begin
      @(posedge ring_clk);
      if (ring_out_valid && !ring_out_write && ring_out_addr == {4'(node - 5), 12'(index)}) begin
        value = ring_out_data;
      end
    end
  endtask

  // Two words in consecutive cycles come out in consecutive cycles and in order
  task automatic ring_back_to_back();
    logic [15:0] first_addr;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_addr = {4'(7), 12'h011};
    ring_in_data = 32'h11111111;
    @(negedge ring_clk);
    ring_in_addr = {4'(8), 12'h022};
    ring_in_data = 32'h22222222;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (!ring_out_valid) begin
      @(posedge ring_clk);
    end
    first_addr = ring_out_addr;
    @(posedge ring_clk);
    if (first_addr != {4'(2), 12'h011} || !ring_out_valid || ring_out_addr != {4'(3), 12'h022} ||
        ring_out_data != 32'h22222222) begin
      errors++;
      $display("ERROR back-to-back ring words came out as %h then %b %h", first_addr, ring_out_valid, ring_out_addr);
    end
  endtask

  task automatic check_status_bits();
    logic [31:0] value;
    read_fresh(TOP_NODE, LINK_STATUS, value);
    if (value[31:26] != 6'd0 || value[15:11] != 5'd0) begin
      errors++;
      $display("ERROR unlisted bits set in link status %h", value);
    end
  endtask

  // Physical receive lane that carries logical lane L of module k
  function automatic int receive_lane(input int k, input int logical);
    int lane;
    int found;
    lane = 0;
    found = 17;
    for (int p = 0; p < 18; p++) begin
      if (!rx_lane_failed[k][p]) begin
        if (lane == logical) begin
          found = p;
        end
        lane++;
      end
    end
    return found;
  endfunction

  // Force every lane of every module to the offsets that it uses now, and read each override back
  task automatic fix_all_lanes();
    logic [31:0] found;
    logic [31:0] word;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        ring_read(k, DESKEW_FOUND + n, found);
        word = (found & 32'h1F1F1F1F) | 32'h20202020;
        ring_write(k, DESKEW_OVERRIDE + n, word);
        ring_expect(k, DESKEW_OVERRIDE + n, '1, 32'h80000000 | word, $sformatf("override %0d of module %0d", n, k));
      end
    end
  endtask

  task automatic check_lane_status(input logic [31:0] expected, input string when);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      read_fresh(k, LANE_STATUS, value);
      if (value != expected) begin
        errors++;
        $display("%0t ERROR module %0d lane status %h %s, expected %h", $realtime, k, value, when, expected);
      end
    end
  endtask

  // Lane repair and deskew: failed lanes both ways, lanes at 0 and 16 UI, a map written in mid-traffic, and a lane
  // forced beyond the deskew's reach. Modules 1 and 2 each lose two receive lanes, so some logical lane has one
  // failed lane below it and the next physical lane failed too, and must move by two.
  task automatic run_repair();
    logic [17:0] next_tx_maps [4] = '{18'h10000, 18'h28000, 18'h00000, 18'h02008};
    logic [31:0] found;
    logic [31:0] value;
    int late_lane;
    int ups;
    int crc;
    int naks;
    set_clocks(0);
    set_channel(100, 1, 16);
    spare_expect = 4'b1111;
    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < 18; lane++) begin
        rx_lane_delay[k][5*lane +: 5] = (lane % 2 == 1) ? 5'd16 : 5'd0;
      end
    end
    reset_all();
    repair_lanes(1, 18'h00810, 0, 18'h10080);
    repair_lanes(3, 18'h20000, 2, 18'h00001);
    repair_lanes(2, 18'h00014, 3, 18'h02000);
    repair_lanes(0, 18'h00000, 1, 18'h08000);

    // Put logical lane 3 of every module on a lane without delay, ready for a step of two unit intervals
    for (int k = 0; k < 4; k++) begin
      rx_lane_delay[k][5*receive_lane(k, 3) +: 5] = 5'd0;
    end
    release_all();
    wait_link(6000, "reset", 0);
    clear_status();
    traffic(90, 90);
    wait_core(1500);
    for (int k = 0; k < 4; k++) begin
      check_found_offsets(k);
    end

    // A map written in mid-traffic waits for the next training
    crc = u_partner.crc_errors;
    naks = tx_nak_flits;
    ring_write(0, RX_REPAIR, repair_word(18'h00200));
    partner_tx_map[17:0] = 18'h00200;
    wait_core(1500);
    if (u_partner.crc_errors != crc || tx_nak_flits != naks) begin
      errors++;
      $display("ERROR a map write in mid-traffic disturbed the link");
    end
    ups = u_partner.link_ups;
    design_retrain();
    wait_link(6000, "a retrain for the new map", ups);
    rx_lane_failed[0] = 18'h00200;
    naks = tx_nak_flits;
    wait_core(1500);
    if (tx_nak_flits != naks) begin
      errors++;
      $display("ERROR the design NAKed with lane 9 of module 0 failed and repaired");
    end
    check_found_offsets(0);

    // New transmit maps in mid-traffic wait for the next training too. Module 0 keeps only spare 16 failed, module 1
    // loses spare 17 as well as lane 15, module 2 gets lane 0 back and module 3 loses lane 3 as well as lane 13.
    // Until the training the channel puts noise only on lanes that both maps leave out.
    crc = u_partner.crc_errors;
    naks = tx_nak_flits;
    for (int k = 0; k < 4; k++) begin
      ring_write(k, TX_REPAIR, repair_word(next_tx_maps[k]));
      partner_rx_map[18*k +: 18] = next_tx_maps[k];
      tx_lane_failed[k] = tx_lane_failed[k] & next_tx_maps[k];
    end
    wait_core(1500);
    if (u_partner.crc_errors != crc || tx_nak_flits != naks) begin
      errors++;
      $display("ERROR a transmit map write in mid-traffic disturbed the link");
    end
    ups = u_partner.link_ups;
    design_retrain();
    wait_link(6000, "a retrain for new transmit maps", ups);
    for (int k = 0; k < 4; k++) begin
      tx_lane_failed[k] = next_tx_maps[k];
    end
    wait_core(1500);

    // Fix lanes 0 to 3 of module 1 at their found values, then hand them back to the search
    ring_read(1, DESKEW_FOUND, found);
    ring_write(1, DESKEW_OVERRIDE, found | 32'h20202020);
    ups = u_partner.link_ups;
    design_retrain();
    wait_link(6000, "a retrain with lanes fixed", ups);
    wait_core(1000);
    read_fresh(1, LANE_STATUS, value);
    if (value != 32'h000FFFFF) begin
      errors++;
      $display("ERROR module 1 lane status %h with lanes 0 to 3 fixed", value);
    end
    ring_write(1, DESKEW_OVERRIDE, 32'd0);
    ups = u_partner.link_ups;
    design_retrain();
    wait_link(6000, "a retrain with the override cleared", ups);
    wait_core(1000);
    read_fresh(1, LANE_STATUS, value);
    if (value != 32'h0000FFFF) begin
      errors++;
      $display("ERROR module 1 lane status %h after the override was cleared", value);
    end
    check_found_offsets(1);

    // Fix every lane of every module
    fix_all_lanes();
    ups = u_partner.link_ups;
    design_retrain();
    wait_link(6000, "a retrain with every lane fixed", ups);
    wait_core(1000);
    check_lane_status(32'hFFFFFFFF, "with every lane fixed");

    // Delay logical lane 3 of every module by two more unit intervals, which changes only bit 1 of its slip, and
    // follow it with the override
    for (int k = 0; k < 4; k++) begin
      ring_read(k, DESKEW_OVERRIDE, value);
      value[26:24] = value[26:24] ^ 3'd2;
      ring_write(k, DESKEW_OVERRIDE, value);
    end
    ups = u_partner.link_ups;
    design_retrain();
    for (int k = 0; k < 4; k++) begin
      rx_lane_delay[k][5*receive_lane(k, 3) +: 5] = 5'd2;
    end
    wait_link(6000, "a retrain with lane 3 moved by two unit intervals", ups);
    wait_core(1000);
    check_lane_status(32'hFFFFFFFF, "with lane 3 moved");
    for (int k = 0; k < 4; k++) begin
      check_found_offsets(k);
    end

    // Hand every lane back to the search
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        ring_write(k, DESKEW_OVERRIDE + n, 32'd0);
      end
    end
    ups = u_partner.link_ups;
    design_retrain();
    wait_link(6000, "a retrain with every override cleared", ups);
    wait_core(1000);
    check_lane_status(32'h0000FFFF, "after every override was cleared");
    for (int k = 0; k < 4; k++) begin
      check_found_offsets(k);
    end

    // Fix one of module 1's latest lanes a word later than found, three words behind the lanes at 0 UI where the
    // deskew reaches two. The word measurement can then never finish, so the module must keep going back to the bit
    // search and never wait for the marker (state 3).
    ring_read(1, DESKEW_FOUND, found);
    late_lane = -1;
    for (int i = 3; i >= 0; i--) begin
      if (found[8*i+3 +: 2] == 2'd0) begin
        late_lane = i;
      end
    end
    if (late_lane < 0) begin
      errors++;
      $display("ERROR module 1 has no latest lane among lanes 0 to 3 (found %h)", found);
    end else begin
      ring_write(1, DESKEW_OVERRIDE, 32'({3'b101, found[8*late_lane +: 3]}) << (8 * late_lane));
      design_retrain();
      limit_module = 1;
      state_limit = 2;
      limit_armed = 1'b0;
      limit_word_reads = 0;
      status_watch = 1'b1;
      wait_core(400);
      status_watch = 1'b0;
      limit_module = -1;
      $display("%0t module 1 read %0d times in the word measurement with lane %0d three words late", $realtime,
               limit_word_reads, late_lane);
      if (limit_word_reads == 0) begin
        errors++;
        $display("ERROR module 1 never started the word measurement with lane %0d three words late", late_lane);
      end
      ring_write(1, DESKEW_OVERRIDE, 32'd0);
      ups = u_partner.link_ups;
      design_retrain();
      wait_link(6000, "a retrain with the late lane handed back", ups, 2);
      wait_core(1000);
      check_found_offsets(1);
    end
    drain(5000);
    check_link_status("after the repairs");
  endtask

  // Reads of one node in consecutive ring cycles, with the time at which the node sampled each of them
  logic [31:0] burst_value [64];
  logic [11:0] burst_index [64];
  real         burst_sampled [64];
  int          burst_returned;

  task automatic ring_burst(input int node, input int first_index, input int indices, input int count);
    int waited;
    real ring_ns;
    ring_ns = real'(ring_period_fs) * 1.0e-6;
    while (status_driving) begin
      @(negedge ring_clk);
    end
    burst_returned = 0;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_write = 1'b0;
          ring_in_addr = {4'(node), 12'(first_index + i % indices)};
          ring_in_data = '0;
          burst_sampled[i] = $realtime + (real'(node) + 0.5) * ring_ns;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_addr = '0;
      end
      begin
        waited = 0;
        while (burst_returned < count && waited < count + 16) begin
          @(posedge ring_clk);
          waited++;
          if (ring_out_valid && !ring_out_write && ring_out_addr[15:12] == 4'(node - 5)) begin
            burst_value[burst_returned] = ring_out_data;
            burst_index[burst_returned] = ring_out_addr[11:0];
            burst_returned++;
          end
        end
      end
    join
    if (burst_returned != count) begin
      errors++;
      $display("%0t ERROR %0d of %0d back-to-back reads of node %0d came back", $realtime, burst_returned, count, node);
    end
  endtask

  // Time of the first non-zero byte of each data lane of one module at the pins since the watch began
  int  zero_module = -1;
  real lane_nonzero [16];

  for (genvar k = 0; k < 4; k++) begin : g_zero_watch
    always @(phy_rx_data[k]) begin
      if (zero_module == k) begin
        for (int lane = 0; lane < 16; lane++) begin
          if (phy_rx_data[k][8*lane +: 8] != 8'h00 && lane_nonzero[lane] > $realtime) begin
            lane_nonzero[lane] = $realtime;
          end
        end
      end
    end
  end

  // A receive reset returns the module's offsets to slip 0 and word delay 0. On an idle link the partner's metadata
  // lanes carry only zeros until its training frames arrive, so the search finds none of them, and every read of
  // DESKEW_FOUND whose snapshot was taken after the reset must show 0 on those lanes.
  task automatic found_after_reset(input int k);
    int ups;
    int n;
    int lane;
    int judged;
    int lanes_judged;
    int judged_reads [4];
    real released;
    real settled;
    for (int l = 0; l < 16; l++) begin
      lane_nonzero[l] = (phy_rx_data[k][8*l +: 8] != 8'h00) ? $realtime : 1.0e15;
    end
    zero_module = k;
    judged_reads = '{default: 0};
    lanes_judged = 0;
    ups = u_partner.link_ups;
    rx_reset_pulse(k, 12);
    released = $realtime;

    // A snapshot is at most six ring cycles old, and the reset ends three rx_clk edges after its pin
    settled = released + 6.0 * real'(ring_period_fs) * 1.0e-6 + 4.0 * period_ns;
    ring_burst(k, DESKEW_FOUND, 4, 28);
    zero_module = -1;
    for (int i = 0; i < burst_returned; i++) begin
      n = int'(burst_index[i]) - DESKEW_FOUND;
      if (burst_sampled[i] >= settled && n >= 0 && n < 4) begin
        judged = 0;
        for (int b = 0; b < 4; b++) begin
          lane = 4 * n + b;
          if (lane_nonzero[lane] > burst_sampled[i]) begin
            judged++;
            if (burst_value[i][8*b +: 5] != 5'd0) begin
              errors++;
              $display("%0t ERROR module %0d lane %0d shows slip %0d and word delay %0d %0.1f ns after its receive reset, with only zeros at its pins",
                       $realtime, k, lane, burst_value[i][8*b +: 3], burst_value[i][8*b+3 +: 2], burst_sampled[i] - released);
            end
          end
        end
        if (judged >= 2) begin
          judged_reads[n]++;
        end
        lanes_judged += judged;
      end
    end
    $display("%0t module %0d: %0d lane offsets read as 0 after its receive reset, reads of DESKEW_FOUND_0 to _3 judged %0d %0d %0d %0d times",
             $realtime, k, lanes_judged, judged_reads[0], judged_reads[1], judged_reads[2], judged_reads[3]);
    for (int r = 0; r < 4; r++) begin
      if (judged_reads[r] == 0) begin
        errors++;
        $display("%0t ERROR no read of DESKEW_FOUND_%0d of module %0d fell between the first snapshot after its receive reset and the partner's frames",
                 $realtime, r, k);
      end
    end
    wait_link(6000, $sformatf("receive reset %0d with its offsets read", k), ups);
    wait_core(500);
  endtask

  // Flip one bit of every word in the channel to module k while on is high
  task automatic rx_flip_hold(input int k, input logic on);
    case (k)
      0: @(negedge rx_clk_0);
      1: @(negedge rx_clk_1);
      2: @(negedge rx_clk_2);
      default: @(negedge rx_clk_3);
    endcase
    rx_flip[k] = on;
  endtask

  // The ring side refreshes a partition's core copies every third ring cycle. With a CRC error in every core cycle,
  // reads of CRC_ERRORS in consecutive ring cycles must show a new count in exactly every third read, about 15 up.
  task automatic refresh_cadence(input int k);
    int changes;
    int last_change;
    int rise;
    logic [15:0] previous;
    logic [15:0] value;

    // Start after a SKIP has passed the module, so that no SKIP slot falls in the window
    wait (u_partner.tx_slot == 10'd4);
    wait_core(rx_word_delay[k] + 24);
    rx_flip_mask[k] = 144'(1) << 12;
    rx_flip_hold(k, 1'b1);
    wait_core(48);
    ring_burst(k, SLICE_CRC_ERRORS, 1, 30);
    rx_flip_hold(k, 1'b0);
    changes = 0;
    last_change = -1;
    previous = burst_value[0][15:0];
    for (int i = 1; i < burst_returned; i++) begin
      value = burst_value[i][15:0];
      if (value != previous) begin
        rise = int'(value) - int'(previous);
        if (rise < 12 || rise > 16) begin
          errors++;
          $display("%0t ERROR CRC_ERRORS of module %0d went from %0d to %0d in one refresh, with an error in every core cycle",
                   $realtime, k, previous, value);
        end
        if (last_change >= 0 && i - last_change != 3) begin
          errors++;
          $display("%0t ERROR CRC_ERRORS of module %0d changed in reads %0d and %0d, not three ring cycles apart",
                   $realtime, k, last_change, i);
        end
        changes++;
        last_change = i;
      end
      previous = value;
    end
    $display("%0t module %0d: CRC_ERRORS read %0d times in consecutive ring cycles, from %0d to %0d in %0d refreshes",
             $realtime, k, burst_returned, burst_value[0][15:0], previous, changes);
    if (changes < 8) begin
      errors++;
      $display("%0t ERROR CRC_ERRORS of module %0d changed only %0d times in %0d ring cycles of errors", $realtime, k,
               changes, burst_returned);
    end
  endtask

  // Snapshots: each receive reset alone on an idle link with the module's offsets read right after it, then the
  // refresh of a partition's counters under a CRC error in every cycle
  task automatic run_snapshots();
    set_clocks(0);
    set_channel(160, 2, 12);
    reset_all();
    release_all();
    wait_link(6000, "reset", 0);
    clear_status();
    wait_core(500);
    for (int k = 0; k < 4; k++) begin
      found_after_reset(k);
    end
    refresh_cadence(1);
    wait_core(1500);
    drain(5000);
    check_link_status("after the snapshot run");
  endtask

  // Core reset of one end 0 to 50 cycles after its first up flag in a training of session 0, the session that every
  // training takes after a core reset. The other end may still come up on the flags that were on the wire and resume,
  // but it must then retrain and restart fresh like the reset end, which must not come up before it has done so.
  int resumed_cases [2] = '{default: 0};
  int stale_cases [2] = '{default: 0};

  // Retrain one end and take the session of its new training, at the design from its TRAIN flits
  task automatic next_session(input logic design_end, inout int session);
    int waited;
    if (design_end) begin
      design_retrain();
      waited = 0;
      while (int'(design_train_flags[4:3]) == session && waited < 1000) begin
        wait_core(1);
        waited++;
      end
      if (waited >= 1000) begin
        errors++;
        $display("%0t ERROR no TRAIN flit of a new session at the design's pins within 1000 cycles of its retrain",
                 $realtime);
        finish_run();
      end
      session = int'(design_train_flags[4:3]);
    end else begin
      partner_retrain_request();
      session = int'(u_partner.session);
    end
  endtask

  task automatic reset_after_up_flag(input logic design_end, input int offset);
    string who;
    int session;
    int ups;
    int trainings;
    int up_flags;
    int other_state;
    int partner_ups;
    int partner_fresh;
    int design_ups;
    int design_fresh;
    int own_ups;
    int other_ups;
    int other_fresh;
    int waited;
    int outbound_before;
    int inbound_before;
    int other_trainings;
    logic stale;
    logic paired;
    who = design_end ? "design" : "partner";

    // Bring the end to session 3, with the later retrains while it trains, then retrain it from UP into session 0
    session = design_end ? int'(design_train_flags[4:3]) : int'(u_partner.session);
    if (session != 3) begin
      ups = u_partner.link_ups;
      while (session != 3) begin
        next_session(design_end, session);
      end
      wait_link(6000, $sformatf("retrains of the %s into session 3", who), ups, 4);
    end
    next_session(design_end, session);
    if (session != 0) begin
      errors++;
      $display("%0t ERROR the %s trains in session %0d after a retrain from session 3", $realtime, who, session);
      finish_run();
    end

    // Wait for the end's first up flag of this training, then reset its core for 3 cycles
    up_flags = design_end ? tx_train_up_flits : u_partner.train_up_sent;
    waited = 0;
    while ((design_end ? tx_train_up_flits : u_partner.train_up_sent) == up_flags && waited < 6000) begin
      wait_core(1);
      waited++;
    end
    if (waited >= 6000) begin
      errors++;
      $display("%0t ERROR no up flag from the %s within 6000 cycles of its training start", $realtime, who);
      finish_run();
    end
    session = design_end ? int'(design_train_flags[4:3]) : int'(u_partner.session);
    if (session != 0 || u_partner.fresh || design_train_flags[F_FRESH]) begin
      errors++;
      $display("%0t ERROR first up flag of the %s in session %0d, fresh flags %0d at the partner and %0d at the design",
               $realtime, who, session, u_partner.fresh, design_train_flags[F_FRESH]);
    end
    wait_core(offset);

    // Take the counts at the edge that asserts the reset, because the partner's clock can bring it up in between
    if (design_end) begin
      @(negedge core_clk);
    end else begin
      @(negedge partner_clk);
    end
    other_state = design_end ? u_partner.state : design_train_flags[F_UP] ? 3 : design_train_flags[F_ALIGNED] ? 2 : 1;
    partner_ups = u_partner.link_ups;
    partner_fresh = u_partner.fresh_restarts;
    design_ups = design_link_ups;
    design_fresh = design_fresh_restarts;
    trainings = design_trainings;
    other_trainings = design_end ? u_partner.trainings : design_trainings;
    if (design_end) begin
      core_rst_n = 1'b0;
      repeat (3) @(negedge core_clk);
      core_rst_n = 1'b1;
      outbound_loss_mark = outbound_pushed;
    end else begin
      partner_rst_n = 1'b0;
      repeat (3) @(negedge partner_clk);
      partner_rst_n = 1'b1;
      inbound_loss_mark = inbound_pushed;
    end
    $display("%0t %s core reset %0d cycles after its first up flag in session 0, the other end in state %0d", $realtime,
             who, offset, other_state);

    // Wait until both ends have come up with a fresh restart and the partner has seen the design up. The reset end
    // aligned on stale frames when it shows its aligned flag before the other end has started a training since the
    // reset, because those frames come from the training that the reset cut short.
    waited = 0;
    stale = 1'b0;
    paired = 1'b0;
    while (!(u_partner.fresh_restarts > partner_fresh && u_partner.last_up_fresh && design_fresh_restarts > design_fresh &&
             design_up_fresh && u_partner.state == 4 && u_partner.partner_up) && waited < 6000) begin
      wait_core(1);
      waited++;
      if (design_end && design_trainings != trainings && design_train_flags[F_ALIGNED] &&
          u_partner.trainings == other_trainings) begin
        stale = 1'b1;
      end
      if (!design_end && (u_partner.state == 2 || u_partner.state == 3) && design_trainings == other_trainings) begin
        stale = 1'b1;
      end

      // At the reset end's link-up the other end must have latched the fresh flag, which the design shows by its
      // fresh echo, or restarted fresh already
      if (design_end && design_link_ups == design_ups + 1 && !paired) begin
        paired = 1'b1;
        if (!u_partner.partner_fresh && u_partner.fresh_restarts == partner_fresh) begin
          errors++;
          $display("%0t ERROR the design came up %0d cycles after its core reset, but the partner has not latched its fresh flag and came up %0d times without it",
                   $realtime, waited, u_partner.link_ups - partner_ups);
          finish_run();
        end
      end
      if (!design_end && u_partner.link_ups == partner_ups + 1 && !paired) begin
        paired = 1'b1;
        if (!design_fresh_echo && design_fresh_restarts == design_fresh) begin
          errors++;
          $display("%0t ERROR the partner came up %0d cycles after its core reset, but the design does not echo its fresh flag and came up %0d times without it",
                   $realtime, waited, design_link_ups - design_ups);
          finish_run();
        end
      end
    end
    if (waited >= 6000) begin
      errors++;
      $display("%0t ERROR no fresh restart at both ends within 6000 cycles of the %s's core reset: the partner came up %0d times (%0d fresh), the design %0d times (%0d fresh), partner state %0d",
               $realtime, who, u_partner.link_ups - partner_ups, u_partner.fresh_restarts - partner_fresh,
               design_link_ups - design_ups, design_fresh_restarts - design_fresh, u_partner.state);
      finish_run();
    end
    own_ups = design_end ? design_link_ups - design_ups : u_partner.link_ups - partner_ups;
    other_ups = design_end ? u_partner.link_ups - partner_ups : design_link_ups - design_ups;
    other_fresh = design_end ? u_partner.fresh_restarts - partner_fresh : design_fresh_restarts - design_fresh;
    $display("%0t link up with a fresh restart at both ends, %0d cycles after the %s's core reset: the %s came up %0d times%s, the other end %0d times (%0d fresh)",
             $realtime, waited, who, who, own_ups, stale ? " after aligning on stale frames" : "", other_ups, other_fresh);
    if (own_ups != 1) begin
      errors++;
      $display("%0t ERROR the %s came up %0d times after its own core reset, once expected", $realtime, who, own_ups);
    end
    if (other_ups > other_fresh) begin
      resumed_cases[design_end]++;
    end
    if (stale) begin
      stale_cases[design_end]++;
    end

    // Words that the other end sent before the fresh restart may be lost, and the link must now carry traffic both ways
    if (design_end) begin
      inbound_loss_mark = inbound_pushed;
    end else begin
      outbound_loss_mark = outbound_pushed;
    end
    ups = u_partner.link_ups;
    design_ups = design_link_ups;
    outbound_before = outbound_delivered;
    inbound_before = inbound_delivered;
    wait_core(600);
    if (u_partner.link_ups != ups || design_link_ups != design_ups || u_partner.state != 4) begin
      errors++;
      $display("%0t ERROR the link trained again after its recovery from the %s's core reset (partner state %0d)",
               $realtime, who, u_partner.state);
    end
    if (outbound_delivered == outbound_before || inbound_delivered == inbound_before) begin
      errors++;
      $display("%0t ERROR %0d outbound and %0d inbound words delivered after the recovery", $realtime,
               outbound_delivered - outbound_before, inbound_delivered - inbound_before);
    end
  endtask

  task automatic run_core_reset_after_up_flag();
    int design_offsets [21] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 17, 25, 33, 42, 50};
    int partner_offsets [7] = '{0, 4, 9, 17, 26, 38, 50};
    watchdog_cycles = 150000;
    set_clocks(0);
    set_channel(158, 2, 8);

    // Make the design's words take longer to the partner than the partner's take back
    tx_word_delay += 6;
    for (int k = 0; k < 4; k++) begin
      rx_word_delay[k] -= 6;
    end
    $display("channel: %0d words to the partner, %0d %0d %0d %0d words back", tx_word_delay, rx_word_delay[0],
             rx_word_delay[1], rx_word_delay[2], rx_word_delay[3]);
    reset_all();
    release_all();
    wait_link(6000, "reset", 0);
    if (errors != 0) begin
      finish_run();
    end
    traffic(90, 90);
    ingress_mode = 1;
    ingress_rate = 85;
    partner_ingress_mode = 1;
    partner_ingress_rate = 85;
    wait_core(1000);

    foreach (design_offsets[i]) begin
      reset_after_up_flag(1'b1, design_offsets[i]);
    end
    foreach (partner_offsets[i]) begin
      reset_after_up_flag(1'b0, partner_offsets[i]);
    end

    // Each direction must meet both halves of the case at least once: the other end resumes on flags sent before the
    // reset, and the reset end aligns on frames sent before it
    $display("design resets: the partner resumed first in %0d of %0d, the design aligned on stale frames in %0d",
             resumed_cases[1], $size(design_offsets), stale_cases[1]);
    $display("partner resets: the design resumed first in %0d of %0d, the partner aligned on stale frames in %0d",
             resumed_cases[0], $size(partner_offsets), stale_cases[0]);
    if (resumed_cases[1] == 0 || resumed_cases[0] == 0 || stale_cases[1] == 0 || stale_cases[0] == 0) begin
      errors++;
      $display("ERROR the run missed its case: no other end resumed, or no reset end aligned on stale frames, in a direction");
    end
    drain(5000);
    check_link_status("after the core resets");
  endtask

  // Checks for cases that the runs above would otherwise pass silently:
  //   port rules   ingress_data reads zero from edge 5 of a core reset, also when the receive metadata branch had
  //                stopped before it (the core reset that ends the idle run)
  //   pin monitor  after a training, no DATA or CREDIT before the REPLAY that opens the sequenced stream
  //   status watch no return to the bit search once a module measures word delays on clean training frames (retrain
  //                run, with lane 15 moved during a partner reset), and no marker wait for a module whose lane is
  //                forced three words late, beyond the deskew's reach of two (repair run)
  //   repair run   modules 1 and 2 each lose two receive lanes, so some logical lane must move by two
  //   errors run   the SKIP counts hold between faults, because their saturation at 0xFFFF is out of reach
  //   spare check  a transmit map written in mid-traffic changes no lane before the next training (repair run), and
  //                a ring answer after the 128-cycle wait changes none (ring run)
  //   partner      the fresh echo stays in every TRAIN flit of a training once sent, the flit built after the switch
  //                included, and the design's first up flag of a training comes a round trip after the partner's
  //                aligned flag with that training's echo
  //   retrain run  the design waits in READY while the partner still echoes its previous session

  // Run selection
  initial begin
    errors = 0;
    seed = 1;
    period_ns = 1.0;
    ppm = 0;
    core_period_fs = 0;
    partner_period_fs = 0;
    ring_period_fs = 0;
    for (int k = 0; k < 4; k++) begin
      rx_offset_fs[k] = 0;
      rx_word_delay[k] = 8;
      rx_lane_delay[k] = '0;
      rx_lane_failed[k] = '0;
      tx_lane_failed[k] = '0;
      rx_flip_mask[k] = '0;
      rx_flip[k] = 1'b0;
      tx_flip_mask[k] = 144'(1) << 43;
    end
    tx_word_delay = 8;
    partner_tx_map = '0;
    partner_rx_map = '0;
    core_rst_n = 1'b0;
    rx_rst_n_0 = 1'b0;
    rx_rst_n_1 = 1'b0;
    rx_rst_n_2 = 1'b0;
    rx_rst_n_3 = 1'b0;
    ring_rst_n = 1'b0;
    partner_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    partner_retrain = 1'b0;
    partner_hold_acks = 1'b0;
    partner_ignore_acks = 1'b0;
    partner_inject = 1'b0;
    partner_inject_type = '0;
    partner_inject_module = '0;
    partner_inject_count = 0;
    egress_enable = 1'b0;
    egress_rate = 0;
    egress_limit = -1;
    egress_repeat = 1'b0;
    ingress_mode = 2;
    ingress_rate = 100;
    partner_egress_enable = 1'b0;
    partner_egress_rate = 0;
    partner_egress_limit = -1;
    partner_ingress_mode = 0;
    partner_ingress_rate = 100;
    outbound_loss_mark = 0;
    inbound_loss_mark = 0;
    tx_corrupt_type = '0;
    tx_corrupt_module = 0;
    corrupt_requested = 0;

    monitor_checks = 1'b0;
    idle_only = 1'b0;
    latency_enable = 1'b0;
    ring_timeouts = 0;
    watchdog_cycles = 60000;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      period_ns = 1.0;
    end
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    check_vectors();

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "ppm_fast": run_ppm(300);
      "ppm_slow": run_ppm(-300);
      "errors": run_errors();
      "credits": run_credits();
      "retrain": run_retrain();
      "resets": run_resets();
      "ring": run_ring();
      "repair": run_repair();
      "snapshots": run_snapshots();
      "core_reset_after_up_flag": run_core_reset_after_up_flag();
      default: begin
        errors++;
        $display("ERROR unknown run %s", test_name);
      end
    endcase
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    wait (core_period_fs > 0);
    repeat (watchdog_cycles) @(posedge core_clk);
    $display("%0t ERROR watchdog: run %s did not finish in %0d cycles", $realtime, test_name, watchdog_cycles);
    summary();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
