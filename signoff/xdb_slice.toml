# Link partition sign-off

include = ["signoff/xdb_slice.limits.toml", "signoff/xdb_slice.common.toml"]
design = "designs/xdb_slice.json"

[files]
synth = "build/xdb_slice/synth/xdb_slice.v"
def = "build/xdb_slice/results/asap7/xdb_slice/base/6_final.def"
gds = "build/xdb_slice/results/asap7/xdb_slice/base/6_final.gds"


# The partition's own bench, which drives its pins directly
# It watches the write pointer through a core reset, takes each 16-bit error count to its top in about
# 66,000 core cycles, and loads a map onto a spare whose capture bank holds a word from before the load.
# None of these shows at the top's ports within a run of the top-level bench.
[[extra_bench]]
top = "xdb_slice_tb"
files = ["tb/xdb_tb_pkg.sv", "tb/xdb_tb_clock.sv", "tb/xdb_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=core_reset", "+test=counters", "+test=spare_load"]
