// Top ring node and link registers

module xdb_ring_top
  import xdb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 test_mode,

  input  logic                 ring_in_valid,
  input  logic                 ring_in_write,
  input  logic [15:0]          ring_in_addr,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic                 ring_out_write,
  output logic [15:0]          ring_out_addr,
  output logic [31:0]          ring_out_data,

  input  logic                 link_up,
  input  logic [2:0]           link_state,
  input  logic                 fresh,
  input  logic                 partner_fresh,
  input  logic                 rx_aligned,
  input  logic [SLICES-1:0]    eb_rx_in_reset,
  input  logic [9:0]           tx_seq,
  input  logic [9:0]           rx_expected,
  input  logic [9:0]           credits,
  input  logic [9:0]           rxb_free_count,
  input  logic                 crc_error,
  input  logic                 nak_sent,
  input  logic                 replay_started,
  input  logic                 skip_fault,
  input  logic                 rx_fault,
  input  logic                 seq_drop,
  output logic                 retrain_request
);

  localparam int COUNTERS = 6;
  localparam int COUNT_BITS = 16;
  localparam int EVENTS = 5 + SLICES;
  localparam int STATUS_BITS = 11 + 40;
  localparam int SNAPSHOT_BITS = STATUS_BITS + EVENTS + COUNTERS * COUNT_BITS;
  localparam int SHADOW_BITS = STATUS_BITS + COUNTERS * COUNT_BITS;

  // Register indices
  localparam logic [11:0] INDEX_LINK_CONTROL = 12'h000;
  localparam logic [11:0] INDEX_LINK_STATUS = 12'h001;
  localparam logic [11:0] INDEX_LINK_NUMBERS = 12'h002;
  localparam logic [11:0] INDEX_RXBUF_STATUS = 12'h003;
  localparam logic [11:0] INDEX_ERROR_STATUS = 12'h004;
  localparam logic [11:0] INDEX_FIRST_COUNTER = 12'h008;

  logic                     reg_valid;
  logic                     reg_write;
  logic [11:0]              reg_index;
  logic [31:0]              reg_wdata;
  logic [31:0]              reg_rdata;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                     unused_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Core side
  logic                     rx_fault_seen;
  logic                     link_up_seen;
  logic [COUNTERS-1:0]      count_event;
  logic [EVENTS-1:0]        error_event;
  logic [EVENTS-1:0]        event_pending;
  logic [COUNT_BITS-1:0]    counter [COUNTERS];
  logic [COUNT_BITS-1:0]    counter_next [COUNTERS];
  logic [COUNTERS*COUNT_BITS-1:0] counters_flat;
  logic                     snapshot_request_synced;
  logic                     snapshot_ack;
  logic                     snapshot_take;
  logic [SNAPSHOT_BITS-1:0] snapshot_next;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic                     retrain_synced;
  logic                     retrain_ack;

  // Ring side
  logic                     snapshot_request;
  logic                     snapshot_busy;
  logic                     snapshot_ack_synced;
  logic                     snapshot_done;
  logic [COUNTERS-1:0]      clear_pending;
  logic [COUNTERS-1:0]      clear_sent;
  logic [COUNTERS-1:0]      clear_write;
  logic [SHADOW_BITS-1:0]   shadow;
  logic [EVENTS-1:0]        sticky;
  logic [EVENTS-1:0]        sticky_clear;
  logic                     retrain_pending;
  logic                     retrain_ack_synced;
  logic                     write_control;
  logic [STATUS_BITS-1:0]   status_now;
  logic [STATUS_BITS-1:0]   status_shadow;
  logic [COUNT_BITS-1:0]    count_shadow [COUNTERS];

  xdb_ring_node u_node (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (ring_in_valid),
    .in_write  (ring_in_write),
    .in_addr   (ring_in_addr),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_write (ring_out_write),
    .out_addr  (ring_out_addr),
    .out_data  (ring_out_data),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_index (reg_index),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // Collect events in core_clk
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_fault_seen <= 1'b0;
      link_up_seen <= 1'b0;
    end else begin
      rx_fault_seen <= rx_fault;
      link_up_seen <= link_up;
    end
  end

  assign count_event = {seq_drop, rx_fault && !rx_fault_seen, skip_fault, replay_started, nak_sent, crc_error};
  assign error_event = {eb_rx_in_reset, link_up_seen && !link_up, seq_drop, rx_fault && !rx_fault_seen, skip_fault, crc_error};

  // Answer a snapshot request from the ring side and apply the counter clears that came with it
  xdb_sync #(.WIDTH(1)) u_snapshot_request_sync (
    .clk      (core_clk),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_synced)
  );

  assign snapshot_take = snapshot_request_synced != snapshot_ack;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    // A clear and an event in the same cycle leave a count of one
    always_comb begin
      if (snapshot_take && clear_sent[i]) begin
        counter_next[i] = COUNT_BITS'(count_event[i]);
      end else if (count_event[i] && (counter[i] != '1)) begin
        counter_next[i] = counter[i] + COUNT_BITS'(1);
      end else begin
        counter_next[i] = counter[i];
      end
    end

    xdb_change_bank #(.WIDTH(COUNT_BITS)) u_count (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .load      (1'b1),
      .d         (counter_next[i]),
      .q         (counter[i])
    );

    assign counters_flat[i*COUNT_BITS +: COUNT_BITS] = counter_next[i];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_ack <= 1'b0;
      event_pending <= '0;
    end else begin
      snapshot_ack <= snapshot_request_synced;
      if (snapshot_take) begin
        event_pending <= '0;
      end else begin
        event_pending <= event_pending | error_event;
      end
    end
  end

  assign status_now = {rxb_free_count, credits, rx_expected, tx_seq, eb_rx_in_reset, rx_aligned, partner_fresh, fresh, link_state, link_up};
  assign snapshot_next = {counters_flat, event_pending | error_event, status_now};

  xdb_change_bank #(.WIDTH(SNAPSHOT_BITS)) u_snapshot (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .load      (snapshot_take),
    .d         (snapshot_next),
    .q         (snapshot)
  );

  // Request snapshots back to back; each new request toggles against the returned acknowledge, which also recovers from a reset of either side
  xdb_sync #(.WIDTH(1)) u_snapshot_ack_sync (
    .clk      (clk),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_synced)
  );

  assign snapshot_done = snapshot_busy && (snapshot_ack_synced == snapshot_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_busy <= 1'b0;
      clear_sent <= '0;
    end else if (!snapshot_busy) begin
      snapshot_request <= !snapshot_ack_synced;
      snapshot_busy <= 1'b1;
      clear_sent <= clear_pending;
    end else if (snapshot_done) begin
      snapshot_busy <= 1'b0;
    end
  end

  xdb_change_bank #(.WIDTH(SHADOW_BITS)) u_shadow (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (snapshot_done),
    .d         ({snapshot[SNAPSHOT_BITS-1 -: COUNTERS*COUNT_BITS], snapshot[STATUS_BITS-1:0]}),
    .q         (shadow)
  );

  assign status_shadow = shadow[STATUS_BITS-1:0];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count_shadow
    assign count_shadow[i] = shadow[STATUS_BITS + i*COUNT_BITS +: COUNT_BITS];
  end

  // Decode ring writes
  assign unused_wdata = ^reg_wdata[31:EVENTS];

  assign write_control = reg_valid && reg_write && (reg_index == INDEX_LINK_CONTROL) && reg_wdata[0];
  assign sticky_clear = (reg_valid && reg_write && (reg_index == INDEX_ERROR_STATUS)) ? reg_wdata[EVENTS-1:0] : '0;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_clear
    assign clear_write[i] = reg_valid && reg_write && (reg_index == INDEX_FIRST_COUNTER + 12'(i));
  end

  // Keep sticky errors in ring_clk; a hardware set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
      clear_pending <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | (snapshot_done ? snapshot[STATUS_BITS +: EVENTS] : '0);
      clear_pending <= (clear_pending & ~(snapshot_done ? clear_sent : '0)) | clear_write;
    end
  end

  // Carry the retrain request into core_clk with a four-phase handshake
  xdb_sync #(.WIDTH(1)) u_retrain_sync (
    .clk      (core_clk),
    .async_in (retrain_pending),
    .sync_out (retrain_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      retrain_ack <= 1'b0;
      retrain_request <= 1'b0;
    end else begin
      retrain_ack <= retrain_synced;
      retrain_request <= retrain_synced && !retrain_ack;
    end
  end

  xdb_sync #(.WIDTH(1)) u_retrain_ack_sync (
    .clk      (clk),
    .async_in (retrain_ack),
    .sync_out (retrain_ack_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain_pending <= 1'b0;
    end else if (retrain_ack_synced) begin
      retrain_pending <= 1'b0;
    end else if (write_control) begin
      retrain_pending <= 1'b1;
    end
  end

  // Return register contents; a counter with a clear on its way reads zero
  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      INDEX_LINK_CONTROL: reg_rdata[0] = retrain_pending || retrain_ack_synced;
      INDEX_LINK_STATUS: reg_rdata = {6'd0, status_shadow[40:31], 5'd0, status_shadow[10:0]};
      INDEX_LINK_NUMBERS: reg_rdata = {6'd0, status_shadow[30:21], 6'd0, status_shadow[20:11]};
      INDEX_RXBUF_STATUS: reg_rdata = {22'd0, status_shadow[50:41]};
      INDEX_ERROR_STATUS: reg_rdata = {23'd0, sticky};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if ((reg_index == INDEX_FIRST_COUNTER + 12'(i)) && !clear_pending[i]) begin
            reg_rdata = {16'd0, count_shadow[i]};
          end
        end
      end
    endcase
  end

endmodule
