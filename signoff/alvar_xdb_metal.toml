# Alvar-XDB top level sign-off after the partition's metal ECO

include = ["signoff/alvar_xdb.limits.toml", "signoff/alvar_xdb.common.toml"]
design = "build/metal/design.json"

# The top's released files are copies of its base's, with the GDS merged again with the changed
# partition's
[files]
synth = "build/alvar_xdb/synth/alvar_xdb.v"
def = "build/alvar_xdb/results/asap7/alvar_xdb/metal/6_final.def"
gds = "build/alvar_xdb/results/asap7/alvar_xdb/metal/6_final.gds"

# The top's own layout does not change with the partition's ECO
# Sign-off refuses a frozen start that is the final layout itself, so the start is the base's netlist,
# which holds the ports, the netlist, the clock tree and the logic. make top-unchanged compares the
# top's own shapes and instances in the released stream with the base's.
[frozen]
start = "build/alvar_xdb/results/asap7/alvar_xdb/base/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top is signed off as built, with the partition's views and GDS after its metal ECO"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "xdb_slice"
lef = "build/xdb_slice/views_metal/xdb_slice.lef"
gds = "build/xdb_slice/results/asap7/xdb_slice/metal/6_final.gds"
lib = { slow = "build/xdb_slice/views_metal/xdb_slice_slow.lib", typical = "build/xdb_slice/views_metal/xdb_slice_typical.lib", fast = "build/xdb_slice/views_metal/xdb_slice_fast.lib" }
