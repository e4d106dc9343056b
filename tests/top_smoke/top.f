--top top_tb
../../rtl/xdb_pkg.sv
../../rtl/xdb_change_bank.sv
../../rtl/xdb_clock_gate.sv
../../rtl/xdb_clock_mux.sv
../../rtl/xdb_crc16.sv
../../rtl/xdb_deskew.sv
../../rtl/xdb_eb_store.sv
../../rtl/xdb_egress_skid.sv
../../rtl/xdb_lane_capture.sv
../../rtl/xdb_link.sv
../../rtl/xdb_link_rx.sv
../../rtl/xdb_link_train.sv
../../rtl/xdb_link_tx.sv
../../rtl/xdb_replay.sv
../../rtl/xdb_reset_sync.sv
../../rtl/xdb_ring_node.sv
../../rtl/xdb_ring_top.sv
../../rtl/xdb_rx_align.sv
../../rtl/xdb_rx_buffer.sv
../../rtl/xdb_rx_check.sv
../../rtl/xdb_rx_repair.sv
../../rtl/xdb_rx_status.sv
../../rtl/xdb_rx_syndrome.sv
../../rtl/xdb_slice_regs.sv
../../rtl/xdb_sram_256x128.sv
../../rtl/xdb_sync.sv
../../rtl/xdb_top_clocks.sv
../../rtl/xdb_tx_path.sv
../../rtl/xdb_slice.sv
../../rtl/alvar_xdb.sv
../../tb/fakeram_256x128.sv
icg_model.sv
top_tb.sv
