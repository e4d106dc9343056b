# Alvar-XDB top level sign-off

include = ["signoff/alvar_xdb.limits.toml", "signoff/alvar_xdb.common.toml"]
design = "design.json"

[files]
synth = "build/alvar_xdb/synth/alvar_xdb.v"
def = "build/alvar_xdb/results/asap7/alvar_xdb/base/6_final.def"
gds = "build/alvar_xdb/results/asap7/alvar_xdb/base/6_final.gds"

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "xdb_slice"
lef = "build/xdb_slice/views/xdb_slice.lef"
gds = "build/xdb_slice/results/asap7/xdb_slice/base/6_final.gds"
lib = { slow = "build/xdb_slice/views/xdb_slice_slow.lib", typical = "build/xdb_slice/views/xdb_slice_typical.lib", fast = "build/xdb_slice/views/xdb_slice_fast.lib" }

