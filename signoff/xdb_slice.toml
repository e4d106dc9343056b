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

# An unused spare lane that keeps sending zero must fail the bench, after a map load and after a reset
[[fault]]
patch = "tests/faults/spare_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spare_zero_default.patch"
fails = "bench"

# A spare capture bank held while the receive map takes logical lane 15 from it must fail the bench
[[fault]]
patch = "tests/faults/capture_hold_lane15.patch"
fails = "bench"
