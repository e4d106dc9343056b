// Link transmit builder

module xdb_link_tx
  import xdb_pkg::*;
(
  input  logic                    clk,
  input  logic                    tx_meta_clk,
  input  logic                    rst_n,

  input  logic                    link_up,
  input  logic                    link_up_pulse,
  input  logic                    fresh_restart,
  input  logic                    partner_up,
  input  logic                    flag_aligned,
  input  logic                    flag_up,
  input  logic                    fresh,
  input  logic                    flag_fresh_echo,
  input  logic [1:0]              session,
  input  logic [1:0]              partner_session,
  input  logic [9:0]              advertised_free,
  input  logic [9:0]              partner_free,
  input  logic [9:0]              freed_since_latch,

  input  logic [SEQ_BITS-1:0]     rx_expected,
  input  logic                    nak_pending,
  input  logic [2:0]              credit_in,
  input  logic                    rxb_freed,

  input  logic                    eg_valid,
  input  logic [META_BITS-1:0]    eg_data,
  output logic                    eg_pop,

  input  logic [SEQ_BITS-1:0]     tx_seq,
  input  logic [SEQ_BITS-1:0]     replay_ptr,
  input  logic                    replay_pending,
  input  logic                    replay_on,
  input  logic                    window_open,
  // The stored number field is replaced by the ack
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PAYLOAD_BITS-1:0] read_data0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PAYLOAD_BITS-1:0] read_data1,
  input  logic [PAYLOAD_BITS-1:0] read_data2,
  input  logic [PAYLOAD_BITS-1:0] read_data3,
  output logic                    select_replay,
  output logic                    select_resend,
  output logic                    select_new,
  output logic [HEADER_BITS-1:0]  write_header,
  output logic [META_BITS-1:0]    write_meta,

  output logic [SLOT_BITS-1:0]    select_slot,
  output logic                    select_nak,
  output logic [9:0]              credits,

  output logic [PAYLOAD_BITS-1:0] tx_slice_data0,
  output logic [PAYLOAD_BITS-1:0] tx_slice_data1,
  output logic [PAYLOAD_BITS-1:0] tx_slice_data2,
  output logic [PAYLOAD_BITS-1:0] tx_slice_data3,
  output logic [1:0]              tx_slice_mode,
  output logic [3:0]              tx_slice_slot,
  output logic                    tx_meta_clock_enable
);

  // Content of a selected slot
  localparam logic [2:0] KIND_RAW = 3'd0;
  localparam logic [2:0] KIND_TRAIN = 3'd1;
  localparam logic [2:0] KIND_IDLE = 3'd2;
  localparam logic [2:0] KIND_NAK = 3'd3;
  localparam logic [2:0] KIND_REPLAY = 3'd4;
  localparam logic [2:0] KIND_RESEND = 3'd5;
  localparam logic [2:0] KIND_NEW = 3'd6;

  localparam int CONTROL_BITS = 34;
  localparam int GATED_BITS = PAYLOAD_BITS - CONTROL_BITS;

  logic [2:0]          kind;
  logic [1:0]          mode;
  logic                select_data;
  logic [9:0]          owed;
  logic [2:0]          credit_take;
  logic                permit;
  logic                permit_next;

  logic [2:0]          stage_kind;
  logic [1:0]          stage_mode;
  logic [SLOT_BITS-1:0] stage_slot;
  logic [2:0]          stage_type;
  logic [2:0]          stage_credit;
  logic [SEQ_BITS-1:0] stage_number;
  logic                stage_data;
  logic                stage_sequenced;
  logic [META_BITS-1:0] stage_meta;

  // Count transmit slots from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_slot <= '0;
    end else begin
      select_slot <= select_slot + 10'd1;
    end
  end

  // Select the content of the slot two cycles ahead
  assign credit_take = (owed > 10'd7) ? 3'd7 : owed[2:0];

  always_comb begin
    kind = KIND_IDLE;
    mode = TX_FLIT;
    select_data = 1'b0;
    if (select_slot == 10'd1023) begin
      kind = KIND_RAW;
      mode = TX_SKIP;
    end else if (!link_up) begin
      if (select_slot[4:0] == 5'd0) begin
        kind = KIND_RAW;
        mode = TX_MARKER;
      end else if (!select_slot[4]) begin
        kind = KIND_RAW;
        mode = TX_ZERO;
      end else begin
        kind = KIND_TRAIN;
      end
    end else if (!partner_up) begin
      kind = KIND_IDLE;
    end else if (nak_pending) begin
      kind = KIND_NAK;
    end else if (replay_pending) begin
      kind = KIND_REPLAY;
    end else if (replay_on) begin
      if (permit) begin
        kind = KIND_RESEND;
      end
    end else if (permit && window_open && eg_valid && credits != '0) begin
      kind = KIND_NEW;
      select_data = 1'b1;
    end else if (permit && window_open && owed != '0) begin
      kind = KIND_NEW;
    end
  end

  assign select_nak = (kind == KIND_NAK);
  assign select_replay = (kind == KIND_REPLAY);
  assign select_resend = (kind == KIND_RESEND);
  assign select_new = (kind == KIND_NEW);
  assign eg_pop = select_data;

  // Store the new flit in the replay buffer
  assign write_header = {select_data ? TYPE_DATA : TYPE_CREDIT, credit_take, tx_seq};
  assign write_meta = select_data ? eg_data : '0;

  // Permit a sequenced flit only where the metadata clock was enabled for it
  assign permit_next = link_up && partner_up && (eg_valid || owed != '0 || replay_on || replay_pending);

  // Count credits both ways, with both sums ready before the selection settles
  logic [9:0] credits_kept;
  logic [9:0] credits_spent;
  logic [9:0] owed_kept;
  logic [9:0] owed_taken;

  assign credits_kept = credits + {7'd0, credit_in};
  assign credits_spent = credits + {7'd0, credit_in} - 10'd1;
  assign owed_kept = owed + {9'd0, rxb_freed};
  assign owed_taken = owed + {9'd0, rxb_freed} - {7'd0, credit_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      owed <= '0;
      permit <= 1'b0;
    end else begin
      permit <= permit_next;

      if (link_up_pulse && fresh_restart) begin
        credits <= partner_free;
        owed <= freed_since_latch + {9'd0, rxb_freed};
      end else begin
        credits <= select_data ? credits_spent : credits_kept;
        owed <= select_new ? owed_taken : owed_kept;
      end
    end
  end

  // Register the selection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_kind <= KIND_RAW;
      stage_mode <= TX_ZERO;
      stage_slot <= '0;
      stage_type <= '0;
      stage_credit <= '0;
      stage_number <= '0;
      stage_data <= 1'b0;
      stage_sequenced <= 1'b0;
    end else begin
      stage_kind <= kind;
      stage_mode <= mode;
      stage_slot <= select_slot;
      stage_type <= select_data ? TYPE_DATA : TYPE_CREDIT;
      stage_credit <= credit_take;
      stage_number <= replay_ptr;
      stage_data <= select_data;
      stage_sequenced <= select_new || select_resend;
    end
  end

  always_ff @(posedge tx_meta_clk) begin
    if (select_data) begin
      stage_meta <= eg_data;
    end
  end

  // Enable the metadata clock for the RAM access, the load and the zero load after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_meta_clock_enable <= 1'b1;
    end else begin
      tx_meta_clock_enable <= permit_next || select_new || select_resend || stage_sequenced;
    end
  end

  // Build the next output words
  logic [META_BITS-1:0]    meta_next;
  logic [HEADER_BITS-1:0]  header_next;
  logic [CONTROL_BITS-17:0] fields_next;
  logic [CONTROL_BITS-1:0] control_next;
  logic [META_BITS-1:0]    ram_meta;

  assign ram_meta = {read_data3, read_data2, read_data1, read_data0[PAYLOAD_BITS-1:HEADER_BITS]};

  always_comb begin
    meta_next = '0;
    if (stage_kind == KIND_RESEND) begin
      meta_next = ram_meta;
    end else if (stage_kind == KIND_NEW && stage_data) begin
      meta_next = stage_meta;
    end
  end

  // Write the ack into the header last
  always_comb begin
    case (stage_kind)
      KIND_TRAIN: header_next = {TYPE_TRAIN, 3'd0, stage_slot};
      KIND_IDLE: header_next = {TYPE_IDLE, 3'd0, rx_expected};
      KIND_NAK: header_next = {TYPE_NAK, 3'd0, rx_expected};
      KIND_REPLAY: header_next = {TYPE_REPLAY, 3'd0, stage_number};
      KIND_RESEND: header_next = {read_data0[15:10], rx_expected};
      KIND_NEW: header_next = {stage_type, stage_credit, rx_expected};
      default: header_next = '0;
    endcase
  end

  always_comb begin
    if (stage_kind == KIND_TRAIN) begin
      fields_next = {advertised_free, flag_fresh_echo, partner_session, session, flag_up, fresh, flag_aligned};
    end else begin
      fields_next = meta_next[CONTROL_BITS-17:0];
    end
  end

  assign control_next = {fields_next, header_next};

  logic [CONTROL_BITS-1:0] control_held;
  logic [GATED_BITS-1:0] gated_held;

  // Drive the partitions from the output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_held <= '0;
      tx_slice_mode <= TX_ZERO;
      tx_slice_slot <= '0;
    end else begin
      control_held <= control_next;
      tx_slice_mode <= stage_mode;
      tx_slice_slot <= stage_slot[3:0];
    end
  end

  always_ff @(posedge tx_meta_clk) begin
    if (!rst_n) begin
      gated_held <= '0;
      tx_slice_data1 <= '0;
      tx_slice_data2 <= '0;
      tx_slice_data3 <= '0;
    end else begin
      gated_held <= meta_next[95:18];
      tx_slice_data1 <= meta_next[207:96];
      tx_slice_data2 <= meta_next[319:208];
      tx_slice_data3 <= meta_next[431:320];
    end
  end

  assign tx_slice_data0 = {gated_held, control_held};

endmodule
