# Link partition sign-off after the metal ECOs

include = ["signoff/xdb_slice.limits.toml", "signoff/xdb_slice.common.toml"]
design = "build/metal/designs/xdb_slice.json"

# The new RTL's own synthesis, built like the base's, with the receive syndrome's parity network taken
# from the base's gates (make synth-metal2). Synthesized on its own, that network is paired anew and
# 192 registers stayed undecided against the layout. The layout is also compared with the new RTL
# itself (rtl), and the equivalence checker proves it equal to the new RTL (make equivalence-metal).
[files]
synth = "build/xdb_slice/metal2_synth/xdb_slice.v"
def = "build/xdb_slice/results/asap7/xdb_slice/metal2/6_final.def"
gds = "build/xdb_slice/results/asap7/xdb_slice/metal2/6_final.gds"

# The base layout, which the ECOs may change in their wires and vias alone
# The netlist is kept too, so that every changed connection must be listed: the spares that the two
# ECOs use, then the base cells whose input pins the ECOs moved onto the new logic, first those of the
# spare lanes' change and then the capture bank's clock gate. make metal-except compares the list with
# the ECO plans.
[frozen]
start = "build/xdb_slice/results/asap7/xdb_slice/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "netlist"]
except = [
  "spare_2_0_aoi21_0", "spare_2_0_nor2_1", "spare_3_0_aoi21_0", "spare_3_0_inv_0",
  "spare_3_0_inv_1", "spare_3_0_nand2_0", "spare_3_0_nand2_1", "spare_3_0_nor2_0",
  "spare_3_0_nor2_1", "spare_3_1_nor2_0", "spare_3_1_nor2_1", "spare_4_0_inv_0", "spare_4_0_inv_1",
  "spare_4_0_nand2_0", "spare_4_0_nand2_1", "spare_4_0_nor2_0", "spare_4_0_nor2_1",
  "spare_4_1_inv_0", "spare_4_1_nand2_0", "spare_4_1_nand2_1", "spare_4_1_nor2_0",
  "spare_2_0_nor2_0", "spare_3_0_oai21_0", "spare_3_1_inv_1", "spare_3_1_nand2_0",
  "_22015_", "_22020_", "_22136_", "_22140_", "u_regs.u_tx_shadow.q[33]$_DFF_P_",
  "u_regs.u_tx_shadow.q[34]$_DFF_P_", "u_tx_path.u_map.q[32]$_DFF_P_",
  "u_tx_path.u_map.q[35]$_DFF_P_",
  "u_capture.g_pair[8].u_bank.u_gate.u_icg",
]
reason = "the spares that the ECOs use and the cells whose pins they moved keep their places and masters, and only their pins' nets change"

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
