# Link partition sign-off after the metal ECO

include = ["signoff/xdb_slice.limits.toml", "signoff/xdb_slice.common.toml"]
design = "build/metal/designs/xdb_slice.json"

# The new RTL's own synthesis, built like the base's, with the receive syndrome's parity network taken
# from the base's gates (make synth-metal). Synthesized on its own, that network is paired anew and its
# registers stay undecided against the layout. The layout is also compared with the new RTL itself
# (rtl), and the equivalence checker proves it equal to the new RTL (make equivalence-metal).
[files]
synth = "build/xdb_slice/metal_synth/xdb_slice.v"
def = "build/xdb_slice/results/asap7/xdb_slice/metal/6_final.def"
gds = "build/xdb_slice/results/asap7/xdb_slice/metal/6_final.gds"

# The base layout, which the ECO may change in its wires and vias alone
# The netlist is kept too, so that every changed connection must be listed: the spares that the ECO
# uses, then the base cells whose input pins it moves onto the new logic. The list is empty while eco/
# holds no patch. make metal-except-list writes it from the ECO's plan, and make metal-except compares
# it with the plan.
[frozen]
start = "build/xdb_slice/results/asap7/xdb_slice/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "netlist"]
except = []
reason = "the spares that the ECO uses and the cells whose pins it moves keep their places and masters, and only their pins' nets change"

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
