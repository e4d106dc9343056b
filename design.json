{
 "top": "alvar_xdb",
 "files": [
  "rtl/xdb_pkg.sv",
  "rtl/xdb_sync.sv",
  "rtl/xdb_reset_sync.sv",
  "rtl/xdb_clock_mux.sv",
  "rtl/xdb_clock_gate.sv",
  "rtl/xdb_sram_256x128.sv",
  "rtl/xdb_slice.sv",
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
   "tb/fakeram_256x128.sv",
   "tb/alvar_xdb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload"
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