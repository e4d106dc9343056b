{
 "top": "xdb_slice",
 "files": [
  "rtl/xdb_pkg.sv",
  "rtl/xdb_sync.sv",
  "rtl/xdb_reset_sync.sv",
  "rtl/xdb_clock_mux.sv",
  "rtl/xdb_clock_gate.sv",
  "rtl/xdb_sram_256x128.sv",
  "rtl/xdb_change_bank.sv",
  "rtl/xdb_crc16.sv",
  "rtl/xdb_ring_node.sv",
  "rtl/xdb_lane_capture.sv",
  "rtl/xdb_rx_repair.sv",
  "rtl/xdb_deskew.sv",
  "rtl/xdb_rx_syndrome.sv",
  "rtl/xdb_eb_store.sv",
  "rtl/xdb_rx_status.sv",
  "rtl/xdb_rx_check.sv",
  "rtl/xdb_tx_path.sv",
  "rtl/xdb_slice_regs.sv",
  "rtl/xdb_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "alvar_xdb_tb",
  "files": [
   "rtl/xdb_egress_skid.sv",
   "rtl/xdb_ring_top.sv",
   "rtl/xdb_rx_align.sv",
   "rtl/xdb_rx_buffer.sv",
   "rtl/xdb_top_clocks.sv",
   "rtl/xdb_link.sv",
   "rtl/xdb_link_rx.sv",
   "rtl/xdb_link_train.sv",
   "rtl/xdb_link_tx.sv",
   "rtl/xdb_replay.sv",
   "rtl/alvar_xdb.sv",
   "tb/xdb_tb_pkg.sv",
   "tb/fakeram_256x128.sv",
   "tb/xdb_tb_clock.sv",
   "tb/xdb_tb_channel.sv",
   "tb/xdb_tb_deframer.sv",
   "tb/xdb_tb_partner.sv",
   "tb/xdb_tb_source.sv",
   "tb/xdb_tb_sink.sv",
   "tb/xdb_tb_scoreboard.sv",
   "tb/alvar_xdb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=ppm_fast",
   "+test=ppm_slow",
   "+test=errors",
   "+test=credits",
   "+test=repair",
   "+test=resets",
   "+test=retrain",
   "+test=ring",
   "+test=snapshots"
  ],
  "instance": "dut.u_slice_0"
 },
 "spec": "doc/spec.rst",
 "model": "model/xdb_ref.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/xdb_slice/config.mk",
  "sdc": [
   "flow/constraints/xdb_slice_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}