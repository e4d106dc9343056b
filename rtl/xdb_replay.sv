// Replay buffer and control

module xdb_replay
  import xdb_pkg::*;
(
  input  logic                    clk,
  input  logic                    tx_meta_clk,
  input  logic                    rst_n,

  input  logic                    link_up,
  input  logic                    link_up_pulse,
  input  logic                    fresh_restart,
  input  logic                    partner_up,

  input  logic                    ack_valid,
  input  logic [SEQ_BITS-1:0]     ack_value,
  input  logic                    nak_valid,
  input  logic [SEQ_BITS-1:0]     nak_value,

  input  logic                    select_replay,
  input  logic                    select_resend,
  input  logic                    select_new,
  input  logic [HEADER_BITS-1:0]  write_header,
  input  logic [META_BITS-1:0]    write_meta,

  output logic [SEQ_BITS-1:0]     tx_seq,
  output logic [SEQ_BITS-1:0]     replay_ptr,
  output logic                    replay_pending,
  output logic                    replay_on,
  output logic                    window_open,
  output logic                    replay_started,
  output logic [PAYLOAD_BITS-1:0] read_data0,
  output logic [PAYLOAD_BITS-1:0] read_data1,
  output logic [PAYLOAD_BITS-1:0] read_data2,
  output logic [PAYLOAD_BITS-1:0] read_data3
);

  localparam int GUARD_CYCLES = 256;

  logic [SEQ_BITS-1:0] outstanding;
  logic [SEQ_BITS-1:0] ack_step;
  logic [SEQ_BITS-1:0] nak_step;
  logic                ack_move;
  logic                nak_take;
  logic [SEQ_BITS-1:0] ack_held;
  logic [SEQ_BITS-1:0] nak_held;
  logic                nak_replay;
  logic                timer_replay;
  logic                start;
  logic [SEQ_BITS-1:0] start_seq;
  logic [SEQ_BITS-1:0] next_ack_base;
  logic [SEQ_BITS-1:0] resend_next;
  logic [SEQ_BITS-1:0] ack_base;
  logic [8:0]          progress_timer;
  logic [8:0]          guard_timer;
  logic                guard_active;
  logic [SEQ_BITS-1:0] guard_seq;

  // Check acks and NAKs against the window a cycle before they act
  // Acks arrive in order, so one that was inside the window is still inside it a cycle later. A fresh
  // link-up drops the checked ack, because it renumbers the window.
  assign outstanding = tx_seq - ack_base;
  assign ack_step = ack_value - ack_base;
  assign nak_step = nak_value - ack_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_move <= 1'b0;
      nak_take <= 1'b0;
    end else begin
      ack_move <= ack_valid && ack_step != '0 && ack_step <= outstanding && !link_up_pulse;
      nak_take <= nak_valid && nak_step <= outstanding && !link_up_pulse;
    end
  end

  always_ff @(posedge clk) begin
    ack_held <= ack_value;
    nak_held <= nak_value;
  end

  assign nak_replay = nak_take && !(guard_active && guard_seq == nak_held);

  always_comb begin
    next_ack_base = ack_base;
    if (ack_move) begin
      next_ack_base = ack_held;
    end
    if (nak_take) begin
      next_ack_base = nak_held;
    end
  end

  // Start a replay on a NAK, on the no-progress timer or at link-up
  assign timer_replay = (progress_timer == 9'(TIMER_LIMIT - 1)) && !replay_pending;

  always_comb begin
    start = 1'b0;
    start_seq = ack_base;
    if (link_up_pulse) begin
      start = 1'b1;
      start_seq = fresh_restart ? '0 : ack_base;
    end else if (link_up && nak_replay) begin
      start = 1'b1;
      start_seq = nak_held;
    end else if (link_up && timer_replay) begin
      start = 1'b1;
    end
  end

  assign resend_next = replay_ptr + 10'd1;

  // Step the sequence and replay state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_seq <= '0;
      ack_base <= '0;
      replay_ptr <= '0;
      replay_pending <= 1'b0;
      replay_on <= 1'b0;
      replay_started <= 1'b0;
    end else begin
      replay_started <= start;

      if (link_up_pulse && fresh_restart) begin
        tx_seq <= '0;
        ack_base <= '0;
      end else begin
        ack_base <= next_ack_base;
        if (select_new) begin
          tx_seq <= tx_seq + 10'd1;
        end
      end

      if (start) begin
        replay_pending <= 1'b1;
        replay_on <= 1'b1;
        replay_ptr <= start_seq;
      end else if (select_replay) begin
        replay_pending <= 1'b0;
        if (replay_ptr == tx_seq) begin
          replay_on <= 1'b0;
        end
      end else if (select_resend) begin
        replay_ptr <= resend_next;
        if (resend_next == tx_seq) begin
          replay_on <= 1'b0;
        end
      end
    end
  end

  // Register the window check one flit short, so that it still holds after one more new flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else begin
      window_open <= (outstanding < SEQ_BITS'(WINDOW - 1));
    end
  end

  // Time the lack of ack progress and the NAK guard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_timer <= '0;
      guard_timer <= '0;
      guard_active <= 1'b0;
      guard_seq <= '0;
    end else begin
      if (start || ack_move || !link_up || !partner_up || outstanding == '0) begin
        progress_timer <= '0;
      end else if (!replay_pending) begin
        progress_timer <= progress_timer + 9'd1;
      end

      if (start) begin
        guard_active <= 1'b1;
        guard_seq <= start_seq;
        guard_timer <= '0;
      end else if (guard_active) begin
        guard_timer <= guard_timer + 9'd1;
        if (guard_timer == 9'(GUARD_CYCLES - 1)) begin
          guard_active <= 1'b0;
        end
      end
    end
  end

  // Replay RAMs, one per slice
  logic                   ram_enable;
  logic [7:0]             ram_address;
  logic [127:0]           ram_write_data [SLICES];
  logic [127:0]           ram_read_data [SLICES];

  assign ram_enable = select_new || select_resend;
  assign ram_address = select_new ? tx_seq[7:0] : replay_ptr[7:0];
  assign ram_write_data[0] = {16'd0, write_meta[95:0], write_header};
  assign ram_write_data[1] = {16'd0, write_meta[207:96]};
  assign ram_write_data[2] = {16'd0, write_meta[319:208]};
  assign ram_write_data[3] = {16'd0, write_meta[431:320]};

  xdb_sram_256x128 u_replay_ram_0 (
    .clk        (tx_meta_clk),
    .enable     (ram_enable),
    .write      (select_new),
    .address    (ram_address),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  xdb_sram_256x128 u_replay_ram_1 (
    .clk        (tx_meta_clk),
    .enable     (ram_enable),
    .write      (select_new),
    .address    (ram_address),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  xdb_sram_256x128 u_replay_ram_2 (
    .clk        (tx_meta_clk),
    .enable     (ram_enable),
    .write      (select_new),
    .address    (ram_address),
    .write_data (ram_write_data[2]),
    .read_data  (ram_read_data[2])
  );

  xdb_sram_256x128 u_replay_ram_3 (
    .clk        (tx_meta_clk),
    .enable     (ram_enable),
    .write      (select_new),
    .address    (ram_address),
    .write_data (ram_write_data[3]),
    .read_data  (ram_read_data[3])
  );

  assign read_data0 = ram_read_data[0][PAYLOAD_BITS-1:0];
  assign read_data1 = ram_read_data[1][PAYLOAD_BITS-1:0];
  assign read_data2 = ram_read_data[2][PAYLOAD_BITS-1:0];
  assign read_data3 = ram_read_data[3][PAYLOAD_BITS-1:0];

endmodule
