{
 "top": "alvar_xdb",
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
  "rtl/xdb_slice.sv",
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
  "rtl/alvar_xdb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx_clk_0",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "rx_clk_1",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "rx_clk_2",
   "period_ns": 0.9997,
   "target_ns": 0.9997
  },
  {
   "port": "rx_clk_3",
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
   "port": "rx_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n_3",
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
   "+test=snapshots",
   "+test=core_reset_after_up_flag"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/xdb_ref.py",
 "macros": [
  "fakeram_256x128",
  "xdb_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/alvar_xdb/config.mk",
  "sdc": [
   "flow/constraints/alvar_xdb_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tx_flits_per_1024_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}