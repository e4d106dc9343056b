// Alvar-XDB cross-die bridge

module alvar_xdb
  import xdb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  rx_clk_0,
  input  logic                  rx_clk_1,
  input  logic                  rx_clk_2,
  input  logic                  rx_clk_3,
  input  logic                  rx_rst_n_0,
  input  logic                  rx_rst_n_1,
  input  logic                  rx_rst_n_2,
  input  logic                  rx_rst_n_3,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic [PHY_BITS-1:0]   phy_rx_data_0,
  input  logic [PHY_BITS-1:0]   phy_rx_data_1,
  input  logic [PHY_BITS-1:0]   phy_rx_data_2,
  input  logic [PHY_BITS-1:0]   phy_rx_data_3,
  output logic [PHY_BITS-1:0]   phy_tx_data_0,
  output logic [PHY_BITS-1:0]   phy_tx_data_1,
  output logic [PHY_BITS-1:0]   phy_tx_data_2,
  output logic [PHY_BITS-1:0]   phy_tx_data_3,

  input  logic                  egress_valid,
  input  logic [META_BITS-1:0]  egress_data,
  output logic                  egress_ready,
  output logic                  ingress_valid,
  output logic [META_BITS-1:0]  ingress_data,
  input  logic                  ingress_ready,

  input  logic                  ring_in_valid,
  input  logic                  ring_in_write,
  input  logic [15:0]           ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_write,
  output logic [15:0]           ring_out_addr,
  output logic [31:0]           ring_out_data,

  input  logic                  test_mode,
  input  logic                  scan_clk,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);


  logic                    core_root_clk;
  logic                    ring_root_clk;
  logic                    rx_meta_clk;
  logic                    tx_meta_clk;
  logic                    core_rst_n_sync;
  logic                    ring_rst_n_sync;
  logic                    rx_meta_clock_enable;
  logic                    tx_meta_clock_enable;

  // Partition boundary
  logic [EB_PW-1:0]        eb_wr_ptr_gray [SLICES];
  logic [SLICES-1:0]       eb_rd_en;
  logic [SLICES*EB_AW-1:0] eb_rd_addr;
  logic [SLICES*4-1:0]     eb_rd_slot;
  logic [SLICES-1:0]       eb_rd_skip;
  logic                    eb_train_req;
  logic [SLICES-1:0]       eb_rx_in_reset;
  logic [SLICES-1:0]       eb_aligned;
  logic [PAYLOAD_BITS-1:0] rx_slice_data [SLICES];
  logic [SLICES-1:0]       rx_crc_ok;
  logic [SLICES-1:0]       rx_skip_ok;
  logic [PAYLOAD_BITS-1:0] tx_slice_data [SLICES];
  logic [1:0]              tx_slice_mode;
  logic [3:0]              tx_slice_slot;

  // Ring links between nodes, index k entering u_slice_k and index 4 entering the top node
  logic                    ring_valid [SLICES+1];
  logic                    ring_write [SLICES+1];
  logic [15:0]             ring_addr [SLICES+1];
  logic [31:0]             ring_data [SLICES+1];

  // Receive control
  logic                    rx_valid;
  logic [SLOT_BITS-1:0]    rx_slot;
  logic                    rx_skip_slot;
  logic                    rx_aligned;
  logic                    rx_fault;
  logic                    rx_accept;
  logic                    train_active;
  logic                    rxb_freed;
  logic [9:0]              rxb_free_count;

  // Egress to the link
  logic                    eg_valid;
  logic [META_BITS-1:0]    eg_data;
  logic                    eg_pop;

  // Link status
  logic                    link_up;
  logic [2:0]              link_state;
  logic                    fresh;
  logic                    partner_fresh;
  logic [9:0]              tx_seq;
  logic [9:0]              rx_expected;
  logic [9:0]              credits;
  logic                    crc_error;
  logic                    nak_sent;
  logic                    replay_started;
  logic                    skip_fault;
  logic                    seq_drop;
  logic                    retrain_request;

  // Clock roots and resets
  xdb_top_clocks u_clocks (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .scan_clk             (scan_clk),
    .test_mode            (test_mode),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .rx_meta_clock_enable (rx_meta_clock_enable),
    .tx_meta_clock_enable (tx_meta_clock_enable),
    .core_root_clk        (core_root_clk),
    .ring_root_clk        (ring_root_clk),
    .rx_meta_clk          (rx_meta_clk),
    .tx_meta_clk          (tx_meta_clk),
    .core_rst_n_sync      (core_rst_n_sync),
    .ring_rst_n_sync      (ring_rst_n_sync)
  );

  // Partitions, west to east
  assign ring_valid[0] = ring_in_valid;
  assign ring_write[0] = ring_in_write;
  assign ring_addr[0] = ring_in_addr;
  assign ring_data[0] = ring_in_data;

  xdb_slice u_slice_0 (
    .rx_clk           (rx_clk_0),
    .rx_rst_n         (rx_rst_n_0),
    .core_clk         (core_root_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_root_clk),
    .ring_rst_n       (ring_rst_n),
    .phy_rx_data      (phy_rx_data_0),
    .phy_tx_data      (phy_tx_data_0),
    .eb_wr_ptr_gray   (eb_wr_ptr_gray[0]),
    .eb_rd_en         (eb_rd_en[0]),
    .eb_rd_addr       (eb_rd_addr[0*EB_AW +: EB_AW]),
    .eb_rd_slot       (eb_rd_slot[0*4 +: 4]),
    .eb_rd_skip       (eb_rd_skip[0]),
    .eb_train_req     (eb_train_req),
    .eb_rx_in_reset   (eb_rx_in_reset[0]),
    .eb_aligned       (eb_aligned[0]),
    .rx_slice_data    (rx_slice_data[0]),
    .rx_slice_crc_ok  (rx_crc_ok[0]),
    .rx_slice_skip_ok (rx_skip_ok[0]),
    .tx_slice_data    (tx_slice_data[0]),
    .tx_slice_mode    (tx_slice_mode),
    .tx_slice_slot    (tx_slice_slot),
    .ring_in_valid    (ring_valid[0]),
    .ring_in_write    (ring_write[0]),
    .ring_in_addr     (ring_addr[0]),
    .ring_in_data     (ring_data[0]),
    .ring_out_valid   (ring_valid[1]),
    .ring_out_write   (ring_write[1]),
    .ring_out_addr    (ring_addr[1]),
    .ring_out_data    (ring_data[1]),
    .test_mode        (test_mode),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2:0]),
    .scan_out         (scan_out[2:0])
  );

  xdb_slice u_slice_1 (
    .rx_clk           (rx_clk_1),
    .rx_rst_n         (rx_rst_n_1),
    .core_clk         (core_root_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_root_clk),
    .ring_rst_n       (ring_rst_n),
    .phy_rx_data      (phy_rx_data_1),
    .phy_tx_data      (phy_tx_data_1),
    .eb_wr_ptr_gray   (eb_wr_ptr_gray[1]),
    .eb_rd_en         (eb_rd_en[1]),
    .eb_rd_addr       (eb_rd_addr[1*EB_AW +: EB_AW]),
    .eb_rd_slot       (eb_rd_slot[1*4 +: 4]),
    .eb_rd_skip       (eb_rd_skip[1]),
    .eb_train_req     (eb_train_req),
    .eb_rx_in_reset   (eb_rx_in_reset[1]),
    .eb_aligned       (eb_aligned[1]),
    .rx_slice_data    (rx_slice_data[1]),
    .rx_slice_crc_ok  (rx_crc_ok[1]),
    .rx_slice_skip_ok (rx_skip_ok[1]),
    .tx_slice_data    (tx_slice_data[1]),
    .tx_slice_mode    (tx_slice_mode),
    .tx_slice_slot    (tx_slice_slot),
    .ring_in_valid    (ring_valid[1]),
    .ring_in_write    (ring_write[1]),
    .ring_in_addr     (ring_addr[1]),
    .ring_in_data     (ring_data[1]),
    .ring_out_valid   (ring_valid[2]),
    .ring_out_write   (ring_write[2]),
    .ring_out_addr    (ring_addr[2]),
    .ring_out_data    (ring_data[2]),
    .test_mode        (test_mode),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:3]),
    .scan_out         (scan_out[5:3])
  );

  xdb_slice u_slice_2 (
    .rx_clk           (rx_clk_2),
    .rx_rst_n         (rx_rst_n_2),
    .core_clk         (core_root_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_root_clk),
    .ring_rst_n       (ring_rst_n),
    .phy_rx_data      (phy_rx_data_2),
    .phy_tx_data      (phy_tx_data_2),
    .eb_wr_ptr_gray   (eb_wr_ptr_gray[2]),
    .eb_rd_en         (eb_rd_en[2]),
    .eb_rd_addr       (eb_rd_addr[2*EB_AW +: EB_AW]),
    .eb_rd_slot       (eb_rd_slot[2*4 +: 4]),
    .eb_rd_skip       (eb_rd_skip[2]),
    .eb_train_req     (eb_train_req),
    .eb_rx_in_reset   (eb_rx_in_reset[2]),
    .eb_aligned       (eb_aligned[2]),
    .rx_slice_data    (rx_slice_data[2]),
    .rx_slice_crc_ok  (rx_crc_ok[2]),
    .rx_slice_skip_ok (rx_skip_ok[2]),
    .tx_slice_data    (tx_slice_data[2]),
    .tx_slice_mode    (tx_slice_mode),
    .tx_slice_slot    (tx_slice_slot),
    .ring_in_valid    (ring_valid[2]),
    .ring_in_write    (ring_write[2]),
    .ring_in_addr     (ring_addr[2]),
    .ring_in_data     (ring_data[2]),
    .ring_out_valid   (ring_valid[3]),
    .ring_out_write   (ring_write[3]),
    .ring_out_addr    (ring_addr[3]),
    .ring_out_data    (ring_data[3]),
    .test_mode        (test_mode),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8:6]),
    .scan_out         (scan_out[8:6])
  );

  xdb_slice u_slice_3 (
    .rx_clk           (rx_clk_3),
    .rx_rst_n         (rx_rst_n_3),
    .core_clk         (core_root_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_root_clk),
    .ring_rst_n       (ring_rst_n),
    .phy_rx_data      (phy_rx_data_3),
    .phy_tx_data      (phy_tx_data_3),
    .eb_wr_ptr_gray   (eb_wr_ptr_gray[3]),
    .eb_rd_en         (eb_rd_en[3]),
    .eb_rd_addr       (eb_rd_addr[3*EB_AW +: EB_AW]),
    .eb_rd_slot       (eb_rd_slot[3*4 +: 4]),
    .eb_rd_skip       (eb_rd_skip[3]),
    .eb_train_req     (eb_train_req),
    .eb_rx_in_reset   (eb_rx_in_reset[3]),
    .eb_aligned       (eb_aligned[3]),
    .rx_slice_data    (rx_slice_data[3]),
    .rx_slice_crc_ok  (rx_crc_ok[3]),
    .rx_slice_skip_ok (rx_skip_ok[3]),
    .tx_slice_data    (tx_slice_data[3]),
    .tx_slice_mode    (tx_slice_mode),
    .tx_slice_slot    (tx_slice_slot),
    .ring_in_valid    (ring_valid[3]),
    .ring_in_write    (ring_write[3]),
    .ring_in_addr     (ring_addr[3]),
    .ring_in_data     (ring_data[3]),
    .ring_out_valid   (ring_valid[4]),
    .ring_out_write   (ring_write[4]),
    .ring_out_addr    (ring_addr[4]),
    .ring_out_data    (ring_data[4]),
    .test_mode        (test_mode),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:9]),
    .scan_out         (scan_out[11:9])
  );

  // Tie the top's own chains until scan insertion stitches them
  assign scan_out[15:12] = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = ^scan_in[15:12];

  // Elastic-buffer read control
  xdb_rx_align u_align (
    .clk              (core_root_clk),
    .rst_n            (core_rst_n_sync),
    .eb_wr_ptr_gray_0 (eb_wr_ptr_gray[0]),
    .eb_wr_ptr_gray_1 (eb_wr_ptr_gray[1]),
    .eb_wr_ptr_gray_2 (eb_wr_ptr_gray[2]),
    .eb_wr_ptr_gray_3 (eb_wr_ptr_gray[3]),
    .eb_aligned       (eb_aligned),
    .train_active     (train_active),
    .eb_train_req     (eb_train_req),
    .eb_rd_en         (eb_rd_en),
    .eb_rd_addr       (eb_rd_addr),
    .eb_rd_slot       (eb_rd_slot),
    .eb_rd_skip       (eb_rd_skip),
    .rx_header        (rx_slice_data[0][HEADER_BITS-1:0]),
    .rx_crc_ok        (rx_crc_ok),
    .rx_valid         (rx_valid),
    .rx_slot          (rx_slot),
    .rx_skip_slot     (rx_skip_slot),
    .rx_aligned       (rx_aligned),
    .rx_fault         (rx_fault)
  );

  // Receive buffer and ingress port
  xdb_rx_buffer u_rxbuf (
    .clk               (core_root_clk),
    .meta_clk          (rx_meta_clk),
    .rst_n             (core_rst_n_sync),
    .test_mode         (test_mode),
    .rx_valid          (rx_valid),
    .rx_slice_data0    (rx_slice_data[0]),
    .rx_slice_data1    (rx_slice_data[1]),
    .rx_slice_data2    (rx_slice_data[2]),
    .rx_slice_data3    (rx_slice_data[3]),
    .rx_accept         (rx_accept),
    .ingress_valid     (ingress_valid),
    .ingress_data      (ingress_data),
    .ingress_ready     (ingress_ready),
    .rxb_freed         (rxb_freed),
    .rxb_free_count    (rxb_free_count),
    .meta_clock_enable (rx_meta_clock_enable)
  );

  // Egress port
  xdb_egress_skid u_egress (
    .clk          (core_root_clk),
    .rst_n        (core_rst_n_sync),
    .test_mode    (test_mode),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_ready (egress_ready),
    .eg_valid     (eg_valid),
    .eg_data      (eg_data),
    .eg_pop       (eg_pop)
  );

  // Link protocol
  xdb_link u_link (
    .clk                  (core_root_clk),
    .tx_meta_clk          (tx_meta_clk),
    .rst_n                (core_rst_n_sync),
    .test_mode            (test_mode),
    .rx_valid             (rx_valid),
    .rx_slot              (rx_slot),
    .rx_skip_slot         (rx_skip_slot),
    .rx_slice_data0       (rx_slice_data[0]),
    .rx_slice_data1       (rx_slice_data[1]),
    .rx_slice_data2       (rx_slice_data[2]),
    .rx_slice_data3       (rx_slice_data[3]),
    .rx_crc_ok            (rx_crc_ok),
    .rx_skip_ok           (rx_skip_ok),
    .rx_aligned           (rx_aligned),
    .rx_fault             (rx_fault),
    .eb_rx_in_reset       (eb_rx_in_reset),
    .eg_valid             (eg_valid),
    .eg_data              (eg_data),
    .rxb_freed            (rxb_freed),
    .rxb_free_count       (rxb_free_count),
    .retrain_request      (retrain_request),
    .eg_pop               (eg_pop),
    .rx_accept            (rx_accept),
    .train_active         (train_active),
    .eb_train_req         (eb_train_req),
    .tx_slice_data0       (tx_slice_data[0]),
    .tx_slice_data1       (tx_slice_data[1]),
    .tx_slice_data2       (tx_slice_data[2]),
    .tx_slice_data3       (tx_slice_data[3]),
    .tx_slice_mode        (tx_slice_mode),
    .tx_slice_slot        (tx_slice_slot),
    .tx_meta_clock_enable (tx_meta_clock_enable),
    .link_up              (link_up),
    .link_state           (link_state),
    .fresh                (fresh),
    .partner_fresh        (partner_fresh),
    .tx_seq               (tx_seq),
    .rx_expected          (rx_expected),
    .credits              (credits),
    .crc_error            (crc_error),
    .nak_sent             (nak_sent),
    .replay_started       (replay_started),
    .skip_fault           (skip_fault),
    .seq_drop             (seq_drop)
  );

  // Top ring node, last before the east pins
  xdb_ring_top u_ring (
    .clk             (ring_root_clk),
    .rst_n           (ring_rst_n_sync),
    .core_clk        (core_root_clk),
    .core_rst_n      (core_rst_n_sync),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_valid[SLICES]),
    .ring_in_write   (ring_write[SLICES]),
    .ring_in_addr    (ring_addr[SLICES]),
    .ring_in_data    (ring_data[SLICES]),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .link_up         (link_up),
    .link_state      (link_state),
    .fresh           (fresh),
    .partner_fresh   (partner_fresh),
    .rx_aligned      (rx_aligned),
    .eb_rx_in_reset  (eb_rx_in_reset),
    .tx_seq          (tx_seq),
    .rx_expected     (rx_expected),
    .credits         (credits),
    .rxb_free_count  (rxb_free_count),
    .crc_error       (crc_error),
    .nak_sent        (nak_sent),
    .replay_started  (replay_started),
    .skip_fault      (skip_fault),
    .rx_fault        (rx_fault),
    .seq_drop        (seq_drop),
    .retrain_request (retrain_request)
  );

endmodule
