// Link partition

module xdb_slice
  import xdb_pkg::*;
(
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  input  logic [PHY_BITS-1:0]     phy_rx_data,
  output logic [PHY_BITS-1:0]     phy_tx_data,

  output logic [EB_PW-1:0]        eb_wr_ptr_gray,
  input  logic                    eb_rd_en,
  input  logic [EB_AW-1:0]        eb_rd_addr,
  input  logic [3:0]              eb_rd_slot,
  input  logic                    eb_rd_skip,
  input  logic                    eb_train_req,
  output logic                    eb_rx_in_reset,
  output logic                    eb_aligned,

  output logic [PAYLOAD_BITS-1:0] rx_slice_data,
  output logic                    rx_slice_crc_ok,
  output logic                    rx_slice_skip_ok,

  input  logic [PAYLOAD_BITS-1:0] tx_slice_data,
  input  logic [1:0]              tx_slice_mode,
  input  logic [3:0]              tx_slice_slot,

  input  logic                    ring_in_valid,
  input  logic                    ring_in_write,
  input  logic [15:0]             ring_in_addr,
  input  logic [31:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_write,
  output logic [15:0]             ring_out_addr,
  output logic [31:0]             ring_out_data,

  input  logic                    test_mode,
  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic [2:0]              scan_in,
  output logic [2:0]              scan_out
);

  logic                          rx_root;
  logic                          core_root;
  logic                          ring_root;
  logic                          rx_reset_n;
  logic                          core_reset_n;
  logic                          ring_reset_n;

  logic                          core_train_req;
  logic                          rx_train_req;
  logic                          rx_train_seen;
  logic                          core_reading;
  logic                          rx_read_seen;
  logic                          rx_train_start;
  logic                          rx_cfg_load;
  logic                          rx_cfg_done;
  logic                          rx_map_valid;
  logic [2*LANES-1:0]            rx_map_select;
  logic [3:0]                    override_valid;
  logic [6*LANES-1:0]            override;
  logic [PHY_BITS-1:0]           captured;
  logic                          spare_read;
  logic [SLICE_BITS-1:0]         repaired;
  logic [SLICE_BITS-1:0]         deskewed;
  logic                          marker;
  logic                          lanes_aligned;
  logic                          rx_in_reset;
  logic                          rx_aligned;
  logic [5*LANES-1:0]            lane_offset;
  logic [LANES-1:0]              lane_found;
  logic [LANES-1:0]              lane_fixed;
  logic [2:0]                    rx_state;
  logic [SLICE_BITS-1:0]         eb_write_data;
  logic [EB_DEPTH*SLICE_BITS-1:0] eb_entries;

  logic                          core_train_start;
  logic                          training;
  logic                          crc_error;
  logic                          skip_fault;
  logic                          tx_cfg_load;
  logic                          tx_map_valid;
  logic [2*PHY_LANES-1:0]        tx_map_select;

  logic                          reg_valid;
  logic                          reg_write;
  logic [11:0]                   reg_index;
  logic [31:0]                   reg_wdata;
  logic [31:0]                   reg_rdata;

  // Clock roots
  xdb_clock_mux u_rx_clock_mux (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (rx_root)
  );

  xdb_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (core_root)
  );

  xdb_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .root_clk  (ring_root)
  );

  // Reset synchronizers
  xdb_reset_sync u_rx_reset (
    .clk         (rx_root),
    .rst_n_async (rx_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rx_reset_n)
  );

  xdb_reset_sync u_core_reset (
    .clk         (core_root),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_reset_n)
  );

  xdb_reset_sync u_ring_reset (
    .clk         (ring_root),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_reset_n)
  );

  // Receive path
  xdb_sync u_train_sync (
    .clk      (rx_root),
    .async_in (core_train_req),
    .sync_out (rx_train_req)
  );

  xdb_sync u_read_sync (
    .clk      (rx_root),
    .async_in (core_reading),
    .sync_out (rx_read_seen)
  );

  xdb_lane_capture u_capture (
    .clk        (rx_root),
    .rst_n      (rx_reset_n),
    .test_mode  (test_mode),
    .spare_read (spare_read),
    .phy_data   (phy_rx_data),
    .lanes      (captured)
  );

  xdb_rx_repair u_rx_repair (
    .clk        (rx_root),
    .rst_n      (rx_reset_n),
    .test_mode  (test_mode),
    .map_load   (rx_cfg_load),
    .map_valid  (rx_map_valid),
    .map_select (rx_map_select),
    .phy_lanes  (captured),
    .spare_read (spare_read),
    .lanes      (repaired)
  );

  xdb_deskew u_deskew (
    .clk            (rx_root),
    .rst_n          (rx_reset_n),
    .test_mode      (test_mode),
    .train_req      (rx_train_req),
    .train_start    (rx_train_start),
    .train_seen     (rx_train_seen),
    .cfg_load       (rx_cfg_load),
    .cfg_done       (rx_cfg_done),
    .override_valid (override_valid),
    .override       (override),
    .lanes          (repaired),
    .deskewed       (deskewed),
    .marker         (marker),
    .eb_aligned     (rx_aligned),
    .read_seen      (rx_read_seen),
    .lanes_aligned  (lanes_aligned),
    .in_reset       (rx_in_reset),
    .lane_offset    (lane_offset),
    .lane_found     (lane_found),
    .lane_fixed     (lane_fixed),
    .state          (rx_state)
  );

  xdb_rx_syndrome u_syndrome (
    .slice (deskewed),
    .entry (eb_write_data)
  );

  xdb_eb_store u_eb_store (
    .clk           (rx_root),
    .rst_n         (rx_reset_n),
    .test_mode     (test_mode),
    .start         (rx_train_start),
    .lanes_aligned (lanes_aligned),
    .marker        (marker),
    .write_data    (eb_write_data),
    .entries       (eb_entries),
    .wr_ptr_gray   (eb_wr_ptr_gray),
    .aligned       (rx_aligned)
  );

  // Read side and status in the core domain
  xdb_rx_status u_rx_status (
    .clk            (core_root),
    .rst_n          (core_reset_n),
    .rx_in_reset    (rx_in_reset),
    .rx_aligned     (rx_aligned),
    .rx_request     (rx_train_seen),
    .train_req      (eb_train_req),
    .read           (eb_rd_en),
    .eb_rx_in_reset (eb_rx_in_reset),
    .eb_aligned     (eb_aligned),
    .train_start    (core_train_start),
    .training       (training),
    .request        (core_train_req),
    .reading        (core_reading)
  );

  xdb_rx_check u_rx_check (
    .clk          (core_root),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .entries      (eb_entries),
    .rd_en        (eb_rd_en),
    .rd_addr      (eb_rd_addr),
    .rd_slot      (eb_rd_slot),
    .rd_skip      (eb_rd_skip),
    .count_enable (!training),
    .slice_data   (rx_slice_data),
    .crc_ok       (rx_slice_crc_ok),
    .skip_ok      (rx_slice_skip_ok),
    .crc_error    (crc_error),
    .skip_fault   (skip_fault)
  );

  // Transmit path
  xdb_tx_path u_tx_path (
    .clk        (core_root),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .slice_data (tx_slice_data),
    .slice_mode (tx_slice_mode),
    .slice_slot (tx_slice_slot),
    .map_load   (tx_cfg_load),
    .map_valid  (tx_map_valid),
    .map_select (tx_map_select),
    .phy_data   (phy_tx_data)
  );

  // Register ring
  xdb_ring_node u_ring_node (
    .clk       (ring_root),
    .rst_n     (ring_reset_n),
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

  xdb_slice_regs u_regs (
    .ring_clk         (ring_root),
    .ring_rst_n       (ring_reset_n),
    .test_mode        (test_mode),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .rx_clk           (rx_root),
    .rx_rst_n         (rx_reset_n),
    .rx_train_start   (rx_train_start),
    .rx_cfg_load      (rx_cfg_load),
    .rx_cfg_done      (rx_cfg_done),
    .rx_map_valid     (rx_map_valid),
    .rx_map_select    (rx_map_select),
    .override_valid   (override_valid),
    .override         (override),
    .lane_offset      (lane_offset),
    .lane_found       (lane_found),
    .lane_fixed       (lane_fixed),
    .rx_state         (rx_state),
    .rx_aligned       (rx_aligned),
    .core_clk         (core_root),
    .core_rst_n       (core_reset_n),
    .core_train_start (core_train_start),
    .tx_cfg_load      (tx_cfg_load),
    .tx_map_valid     (tx_map_valid),
    .tx_map_select    (tx_map_select),
    .crc_error        (crc_error),
    .skip_fault       (skip_fault),
    .eb_rx_in_reset   (eb_rx_in_reset),
    .eb_aligned       (eb_aligned),
    .training         (training)
  );

  // Leave scan to the layout flow, which stitches the chains
  assign scan_out = '0;

  logic unused;
  assign unused = &{1'b0, scan_en, scan_in};

endmodule
