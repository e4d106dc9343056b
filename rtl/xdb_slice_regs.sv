// Partition registers and crossings

module xdb_slice_regs
  import xdb_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   test_mode,
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [11:0]            reg_index,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic                   rx_train_start,
  output logic                   rx_cfg_load,
  output logic                   rx_cfg_done,
  output logic                   rx_map_valid,
  output logic [2*LANES-1:0]     rx_map_select,
  output logic [3:0]             override_valid,
  output logic [6*LANES-1:0]     override,
  input  logic [5*LANES-1:0]     lane_offset,
  input  logic [LANES-1:0]       lane_found,
  input  logic [LANES-1:0]       lane_fixed,
  input  logic [2:0]             rx_state,
  input  logic                   rx_aligned,

  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   core_train_start,
  output logic                   tx_cfg_load,
  output logic                   tx_map_valid,
  output logic [2*PHY_LANES-1:0] tx_map_select,
  input  logic                   crc_error,
  input  logic                   skip_fault,
  input  logic                   eb_rx_in_reset,
  input  logic                   eb_aligned,
  input  logic                   training
);

  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_RX_REPAIR = 12'h001;
  localparam logic [11:0] REG_TX_REPAIR = 12'h002;
  localparam logic [11:0] REG_LANE_STATUS = 12'h003;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h004;
  localparam logic [11:0] REG_SKIP_FAULTS = 12'h005;
  localparam logic [11:0] REG_OVERRIDE = 12'h008;
  localparam logic [11:0] REG_FOUND = 12'h00C;

  localparam int RX_SHADOW_BITS = 1 + 2 * LANES + 4 + 6 * LANES;
  localparam int TX_SHADOW_BITS = 1 + 2 * PHY_LANES;
  localparam int RX_SNAPSHOT_BITS = 1 + 3 + 2 * LANES + 5 * LANES;
  localparam int CORE_SNAPSHOT_BITS = 3 + 32;
  localparam int TIMER_BITS = 7;

  // Failed physical lanes named by a repair register image {en1, lane1, en0, lane0}
  function automatic logic [PHY_LANES-1:0] failed_mask(input logic [11:0] image);
    logic [PHY_LANES-1:0] mask;
    mask = '0;
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      if (image[5] && image[4:0] == 5'(lane)) begin
        mask[lane] = 1'b1;
      end
      if (image[11] && image[10:6] == 5'(lane)) begin
        mask[lane] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Logical lane L takes the L-th good physical lane, so it shifts by 0, 1 or 2
  function automatic logic [2*LANES-1:0] receive_select(input logic [PHY_LANES-1:0] mask);
    logic [2*LANES-1:0] select;
    logic [1:0]         below;
    for (int lane = 0; lane < LANES; lane++) begin
      below = '0;
      for (int lower = 0; lower <= lane; lower++) begin
        below = below + 2'(mask[lower]);
      end
      if (below == 2'd0) begin
        select[2*lane +: 2] = 2'd0;
      end else if (below == 2'd1 && !mask[lane+1]) begin
        select[2*lane +: 2] = 2'd1;
      end else begin
        select[2*lane +: 2] = 2'd2;
      end
    end
    return select;
  endfunction

  // Physical lane P sends logical lane P minus the failed lanes below it, or zero if it failed
  // An unused spare repeats logical lane 15, so that the partner sees it toggle before a repair needs it.
  function automatic logic [2*PHY_LANES-1:0] transmit_select(input logic [PHY_LANES-1:0] mask);
    logic [2*PHY_LANES-1:0] select;
    logic [1:0]             below;
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      below = '0;
      for (int lower = 0; lower < lane; lower++) begin
        below = below + 2'(mask[lower]);
      end
      if (mask[lane]) begin
        select[2*lane +: 2] = 2'd3;
      end else if ((lane - int'(below)) >= LANES) begin
        select[2*lane +: 2] = 2'(lane - (LANES - 1));
      end else begin
        select[2*lane +: 2] = below;
      end
    end
    return select;
  endfunction

  // Ring-side registers

  logic        write_access;
  logic        write_rx_repair;
  logic        write_tx_repair;
  logic        write_crc;
  logic        write_skip;
  logic [12:0] rx_repair;
  logic [12:0] tx_repair;
  logic [24:0] override_reg [4];

  assign write_access = reg_valid && reg_write;
  assign write_rx_repair = write_access && (reg_index == REG_RX_REPAIR);
  assign write_tx_repair = write_access && (reg_index == REG_TX_REPAIR);
  assign write_crc = write_access && (reg_index == REG_CRC_ERRORS);
  assign write_skip = write_access && (reg_index == REG_SKIP_FAULTS);

  // Keep the maps with their valid bits, set by any write
  xdb_change_bank #(
    .WIDTH (13),
    .CLEAR (1'b1)
  ) u_rx_repair (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .load      (write_rx_repair),
    .d         ({1'b1, reg_wdata[13:8], reg_wdata[5:0]}),
    .q         (rx_repair)
  );

  xdb_change_bank #(
    .WIDTH (13),
    .CLEAR (1'b1)
  ) u_tx_repair (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .load      (write_tx_repair),
    .d         ({1'b1, reg_wdata[13:8], reg_wdata[5:0]}),
    .q         (tx_repair)
  );

  // Keep the deskew overrides, four lanes a register
  for (genvar group = 0; group < 4; group++) begin : g_override
    xdb_change_bank #(
      .WIDTH (25),
      .CLEAR (1'b1)
    ) u_bank (
      .clk       (ring_clk),
      .rst_n     (ring_rst_n),
      .test_mode (test_mode),
      .load      (write_access && (reg_index == REG_OVERRIDE + 12'(group))),
      .d         ({1'b1, reg_wdata[29:24], reg_wdata[21:16], reg_wdata[13:8], reg_wdata[5:0]}),
      .q         (override_reg[group])
    );
  end

  // Receive configuration

  logic                      rx_cfg_req;
  logic                      rx_cfg_ack_seen;
  logic                      rx_cfg_waiting;
  logic [TIMER_BITS-1:0]     rx_cfg_timer;
  logic                      rx_cfg_match;
  logic                      ring_rx_cfg_req_seen;
  logic                      ring_rx_cfg_ack;
  logic                      rx_cfg_respond;
  logic [RX_SHADOW_BITS-1:0] rx_shadow;

  // Request the ring registers at a training start, and go on without them if the ring is held in reset
  xdb_sync u_rx_cfg_ack_sync (
    .clk      (rx_clk),
    .async_in (ring_rx_cfg_ack),
    .sync_out (rx_cfg_ack_seen)
  );

  assign rx_cfg_match = rx_cfg_ack_seen == rx_cfg_req;
  assign rx_cfg_load = rx_cfg_waiting && rx_cfg_match;
  assign rx_cfg_done = rx_cfg_waiting && (rx_cfg_match || rx_cfg_timer == '1);

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_cfg_req <= 1'b0;
      rx_cfg_waiting <= 1'b0;
      rx_cfg_timer <= '0;
    end else if (rx_train_start) begin
      if (!rx_cfg_waiting) begin
        rx_cfg_req <= !rx_cfg_ack_seen;
      end
      rx_cfg_waiting <= 1'b1;
      rx_cfg_timer <= '0;
    end else if (rx_cfg_done) begin
      rx_cfg_waiting <= 1'b0;
    end else if (rx_cfg_waiting) begin
      rx_cfg_timer <= rx_cfg_timer + TIMER_BITS'(1);
    end
  end

  // Answer with a shadow that holds still until the next request
  xdb_sync u_rx_cfg_req_sync (
    .clk      (ring_clk),
    .async_in (rx_cfg_req),
    .sync_out (ring_rx_cfg_req_seen)
  );

  assign rx_cfg_respond = ring_rx_cfg_req_seen != ring_rx_cfg_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_rx_cfg_ack <= 1'b0;
    end else if (rx_cfg_respond) begin
      ring_rx_cfg_ack <= ring_rx_cfg_req_seen;
    end
  end

  xdb_change_bank #(
    .WIDTH (RX_SHADOW_BITS),
    .CLEAR (1'b1)
  ) u_rx_shadow (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .load      (rx_cfg_respond),
    .d         ({rx_repair[12],
                 receive_select(failed_mask(rx_repair[11:0])),
                 override_reg[3][24], override_reg[2][24], override_reg[1][24], override_reg[0][24],
                 override_reg[3][23:0], override_reg[2][23:0], override_reg[1][23:0], override_reg[0][23:0]}),
    .q         (rx_shadow)
  );

  assign {rx_map_valid, rx_map_select, override_valid, override} = rx_shadow;

  // Transmit configuration

  logic                      tx_cfg_req;
  logic                      tx_cfg_ack_seen;
  logic                      tx_cfg_waiting;
  logic [TIMER_BITS-1:0]     tx_cfg_timer;
  logic                      tx_cfg_match;
  logic                      ring_tx_cfg_req_seen;
  logic                      ring_tx_cfg_ack;
  logic                      tx_cfg_respond;
  logic [TX_SHADOW_BITS-1:0] tx_shadow;

  // Request the transmit map at the core domain's training start
  xdb_sync u_tx_cfg_ack_sync (
    .clk      (core_clk),
    .async_in (ring_tx_cfg_ack),
    .sync_out (tx_cfg_ack_seen)
  );

  assign tx_cfg_match = tx_cfg_ack_seen == tx_cfg_req;
  assign tx_cfg_load = tx_cfg_waiting && tx_cfg_match;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_cfg_req <= 1'b0;
      tx_cfg_waiting <= 1'b0;
      tx_cfg_timer <= '0;
    end else if (core_train_start) begin
      if (!tx_cfg_waiting) begin
        tx_cfg_req <= !tx_cfg_ack_seen;
      end
      tx_cfg_waiting <= 1'b1;
      tx_cfg_timer <= '0;
    end else if (tx_cfg_match || tx_cfg_timer == '1) begin
      tx_cfg_waiting <= 1'b0;
    end else if (tx_cfg_waiting) begin
      tx_cfg_timer <= tx_cfg_timer + TIMER_BITS'(1);
    end
  end

  xdb_sync u_tx_cfg_req_sync (
    .clk      (ring_clk),
    .async_in (tx_cfg_req),
    .sync_out (ring_tx_cfg_req_seen)
  );

  assign tx_cfg_respond = ring_tx_cfg_req_seen != ring_tx_cfg_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_tx_cfg_ack <= 1'b0;
    end else if (tx_cfg_respond) begin
      ring_tx_cfg_ack <= ring_tx_cfg_req_seen;
    end
  end

  xdb_change_bank #(
    .WIDTH (TX_SHADOW_BITS),
    .CLEAR (1'b1)
  ) u_tx_shadow (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .load      (tx_cfg_respond),
    .d         ({tx_repair[12], transmit_select(failed_mask(tx_repair[11:0]))}),
    .q         (tx_shadow)
  );

  assign {tx_map_valid, tx_map_select} = tx_shadow;

  // Receive status snapshot

  logic                        ring_rx_snap_req;
  logic                        ring_rx_snap_ack_seen;
  logic                        ring_rx_snap_done;
  logic                        rx_snap_req_seen;
  logic                        rx_snap_ack;
  logic                        rx_snap_respond;
  logic [RX_SNAPSHOT_BITS-1:0] rx_snapshot;
  logic [RX_SNAPSHOT_BITS-1:0] rx_copy;

  // Take a snapshot in the receive domain whenever the ring asks
  xdb_sync u_rx_snap_req_sync (
    .clk      (rx_clk),
    .async_in (ring_rx_snap_req),
    .sync_out (rx_snap_req_seen)
  );

  assign rx_snap_respond = rx_snap_req_seen != rx_snap_ack;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_snap_ack <= 1'b0;
    end else if (rx_snap_respond) begin
      rx_snap_ack <= rx_snap_req_seen;
    end
  end

  xdb_change_bank #(
    .WIDTH (RX_SNAPSHOT_BITS),
    .CLEAR (1'b1)
  ) u_rx_snapshot (
    .clk       (rx_clk),
    .rst_n     (rx_rst_n),
    .test_mode (test_mode),
    .load      (rx_snap_respond),
    .d         ({rx_aligned, rx_state, lane_fixed, lane_found, lane_offset}),
    .q         (rx_snapshot)
  );

  // Copy each finished snapshot and ask for the next
  xdb_sync u_rx_snap_ack_sync (
    .clk      (ring_clk),
    .async_in (rx_snap_ack),
    .sync_out (ring_rx_snap_ack_seen)
  );

  assign ring_rx_snap_done = ring_rx_snap_ack_seen == ring_rx_snap_req;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_rx_snap_req <= 1'b0;
    end else if (ring_rx_snap_done) begin
      ring_rx_snap_req <= !ring_rx_snap_req;
    end
  end

  xdb_change_bank #(
    .WIDTH (RX_SNAPSHOT_BITS),
    .CLEAR (1'b1)
  ) u_rx_copy (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .load      (ring_rx_snap_done),
    .d         (rx_snapshot),
    .q         (rx_copy)
  );

  // Core counters and snapshot

  logic                          ring_core_snap_req;
  logic                          ring_core_snap_ack_seen;
  logic                          ring_core_snap_done;
  logic [1:0]                    clear_pending;
  logic [1:0]                    clear_flags;
  logic                          core_snap_req_seen;
  logic                          core_snap_ack;
  logic                          core_snap_respond;
  logic [15:0]                   crc_count;
  logic [15:0]                   skip_count;
  logic [15:0]                   crc_count_next;
  logic [15:0]                   skip_count_next;
  logic [CORE_SNAPSHOT_BITS-1:0] core_snapshot;
  logic [15:0]                   crc_copy;
  logic [15:0]                   skip_copy;
  logic [2:0]                    status_copy;

  xdb_sync u_core_snap_req_sync (
    .clk      (core_clk),
    .async_in (ring_core_snap_req),
    .sync_out (core_snap_req_seen)
  );

  assign core_snap_respond = core_snap_req_seen != core_snap_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_snap_ack <= 1'b0;
    end else if (core_snap_respond) begin
      core_snap_ack <= core_snap_req_seen;
    end
  end

  // Count errors with saturation, and restart from the current event when the request carries a clear
  always_comb begin
    crc_count_next = (crc_count == '1) ? crc_count : crc_count + 16'(crc_error);
    skip_count_next = (skip_count == '1) ? skip_count : skip_count + 16'(skip_fault);
    if (core_snap_respond && clear_flags[0]) begin
      crc_count_next = 16'(crc_error);
    end
    if (core_snap_respond && clear_flags[1]) begin
      skip_count_next = 16'(skip_fault);
    end
  end

  xdb_change_bank #(
    .WIDTH (16),
    .CLEAR (1'b1)
  ) u_crc_count (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .load      (1'b1),
    .d         (crc_count_next),
    .q         (crc_count)
  );

  xdb_change_bank #(
    .WIDTH (16),
    .CLEAR (1'b1)
  ) u_skip_count (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .load      (1'b1),
    .d         (skip_count_next),
    .q         (skip_count)
  );

  xdb_change_bank #(
    .WIDTH (CORE_SNAPSHOT_BITS),
    .CLEAR (1'b1)
  ) u_core_snapshot (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .load      (core_snap_respond),
    .d         ({training, eb_aligned, eb_rx_in_reset,
                 clear_flags[1] ? 16'd0 : skip_count,
                 clear_flags[0] ? 16'd0 : crc_count}),
    .q         (core_snapshot)
  );

  // Send pending clears with the next request, and drop a snapshot older than a clear
  xdb_sync u_core_snap_ack_sync (
    .clk      (ring_clk),
    .async_in (core_snap_ack),
    .sync_out (ring_core_snap_ack_seen)
  );

  assign ring_core_snap_done = ring_core_snap_ack_seen == ring_core_snap_req;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_core_snap_req <= 1'b0;
      clear_pending <= '0;
      clear_flags <= '0;
      status_copy <= '0;
    end else if (ring_core_snap_done) begin
      ring_core_snap_req <= !ring_core_snap_req;
      clear_pending <= '0;
      clear_flags <= clear_pending | {write_skip, write_crc};
      status_copy <= core_snapshot[34:32];
    end else begin
      clear_pending <= clear_pending | {write_skip, write_crc};
    end
  end

  xdb_change_bank #(
    .WIDTH (16),
    .CLEAR (1'b1)
  ) u_crc_copy (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .load      (write_crc || (ring_core_snap_done && !clear_pending[0])),
    .d         (write_crc ? 16'd0 : core_snapshot[15:0]),
    .q         (crc_copy)
  );

  xdb_change_bank #(
    .WIDTH (16),
    .CLEAR (1'b1)
  ) u_skip_copy (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .load      (write_skip || (ring_core_snap_done && !clear_pending[1])),
    .d         (write_skip ? 16'd0 : core_snapshot[31:16]),
    .q         (skip_copy)
  );

  // Read data

  logic [5*LANES-1:0] copy_offset;
  logic [LANES-1:0]   copy_found;
  logic [LANES-1:0]   copy_fixed;
  logic [2:0]         copy_state;
  logic               copy_aligned;

  assign {copy_aligned, copy_state, copy_fixed, copy_found, copy_offset} = rx_copy;

  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      REG_STATUS: begin
        reg_rdata[0] = status_copy[0];
        reg_rdata[1] = status_copy[1];
        reg_rdata[2] = status_copy[2];
        reg_rdata[3] = copy_aligned;
        reg_rdata[6:4] = copy_state;
        reg_rdata[15:8] = 8'(EB_DEPTH);
      end
      REG_RX_REPAIR: begin
        reg_rdata[5:0] = rx_repair[5:0];
        reg_rdata[13:8] = rx_repair[11:6];
        reg_rdata[31] = rx_repair[12];
      end
      REG_TX_REPAIR: begin
        reg_rdata[5:0] = tx_repair[5:0];
        reg_rdata[13:8] = tx_repair[11:6];
        reg_rdata[31] = tx_repair[12];
      end
      REG_LANE_STATUS: begin
        reg_rdata = {copy_fixed, copy_found | copy_fixed};
      end
      REG_CRC_ERRORS: begin
        reg_rdata[15:0] = crc_copy;
      end
      REG_SKIP_FAULTS: begin
        reg_rdata[15:0] = skip_copy;
      end
      default: begin
        for (int group = 0; group < 4; group++) begin
          if (reg_index == REG_OVERRIDE + 12'(group)) begin
            for (int lane = 0; lane < 4; lane++) begin
              reg_rdata[8*lane +: 6] = override_reg[group][6*lane +: 6];
            end
            reg_rdata[31] = override_reg[group][24];
          end
          if (reg_index == REG_FOUND + 12'(group)) begin
            for (int lane = 0; lane < 4; lane++) begin
              reg_rdata[8*lane +: 5] = copy_offset[5*(4*group+lane) +: 5];
            end
          end
        end
      end
    endcase
  end

  // Reserved write bits
  logic unused;
  assign unused = &{1'b0, reg_wdata[31:30], reg_wdata[23:22], reg_wdata[15:14], reg_wdata[7:6]};

endmodule
