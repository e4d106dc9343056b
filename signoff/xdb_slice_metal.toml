# Link partition sign-off after the metal ECO

include = ["signoff/xdb_slice.limits.toml", "signoff/xdb_slice.common.toml"]
design = "build/metal/designs/xdb_slice.json"

# The new RTL's netlist is the base's synthesis with the ECO's patch: the new RTL synthesized alone
# makes other choices in logic that the change leaves alone, and 192 of its registers stayed undecided
# against the layout. The layout is also compared with the new RTL itself (rtl), and the equivalence
# checker proves it equal to the new RTL (make equivalence-metal).
[files]
synth = "build/xdb_slice/metal_plan/patched_synth.v"
def = "build/xdb_slice/results/asap7/xdb_slice/metal/6_final.def"
gds = "build/xdb_slice/results/asap7/xdb_slice/metal/6_final.gds"

# The base layout, which the ECO may change in its wires and vias alone
[frozen]
start = "build/xdb_slice/results/asap7/xdb_slice/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = []
reason = "the spare cells that the ECO uses keep their places and masters, and only their pins' nets change"

# The ECO's own targets: no base cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# An unused spare lane that keeps sending zero must fail the bench, after a map load and after a reset
[[fault]]
patch = "tests/faults/spare_zero.patch"
build = "make metal-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/spare_zero_default.patch"
build = "make metal-sources"
fails = "bench"
