{
 "top": "xdb_slice",
 "files": [
  "rtl/xdb_pkg.sv",
  "rtl/xdb_sync.sv",
  "rtl/xdb_reset_sync.sv",
  "rtl/xdb_clock_mux.sv",
  "rtl/xdb_clock_gate.sv",
  "rtl/xdb_sram_256x128.sv",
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
   "rtl/alvar_xdb.sv",
   "tb/fakeram_256x128.sv",
   "tb/alvar_xdb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "instance": "dut.u_slice_0",
  "seconds": 40,
  "plusargs": [
   "+test=workload"
  ]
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