# Link partition sign-off

include = ["signoff/xdb_slice.limits.toml", "signoff/xdb_slice.common.toml"]
design = "designs/xdb_slice.json"

[files]
synth = "build/xdb_slice/synth/xdb_slice.v"
def = "build/xdb_slice/results/asap7/xdb_slice/base/6_final.def"
gds = "build/xdb_slice/results/asap7/xdb_slice/base/6_final.gds"

