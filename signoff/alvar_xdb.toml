# Alvar-XDB top level sign-off

include = "signoff/alvar_xdb.limits.toml"
design = "design.json"

[files]
synth = "build/alvar_xdb/synth/alvar_xdb.v"
def = "build/alvar_xdb/results/asap7/alvar_xdb/base/6_final.def"
gds = "build/alvar_xdb/results/asap7/alvar_xdb/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/alvar_xdb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/alvar_xdb_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "xdb_slice"
lef = "build/xdb_slice/views/xdb_slice.lef"
gds = "build/xdb_slice/results/asap7/xdb_slice/base/6_final.gds"
lib = { slow = "build/xdb_slice/views/xdb_slice_slow.lib", typical = "build/xdb_slice/views/xdb_slice_typical.lib", fast = "build/xdb_slice/views/xdb_slice_fast.lib" }

# The chain ends take the share of the other outputs in func, where nothing samples them once stitched
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 60]

# Port budgets in shift
# The tester drives and samples the functional ports against scan_clk as it does the scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_slice_*.eb_wr_ptr_gray"]
reason = "each partition's Gray write pointer, from an rx_clk register at its pin, into two-stage synchronizers just north of it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.retrain_*", "u_ring.snapshot_*"]
reason = "requests and acknowledges between the ring node and the core domain are levels held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_snapshot.q", "u_ring.clear_sent"]
reason = "core snapshots and counter clears stay still from the request until the acknowledge, and the other domain loads them on its synchronized handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_clocks.u_*_reset.stages"]
modes = ["func"]
reason = "raw asynchronous resets into the top's two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*", "core_rst_n", "ring_rst_n"]
to = ["u_slice_*.*_rst_n"]
modes = ["func"]
reason = "raw asynchronous resets that each partition synchronizes in its own domains, as its own sign-off checks"

[[crossing]]
scheme = "static"
from = ["rx_rst_n_*", "core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds the resets released while the chains shift, and test_mode overrides the synchronized resets"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches one chain for each clock tree"

# Supply
# The chip's grid joins the top's M7 straps from above. Feed points stand on every fourth strap pair
# (43.2 um apart) across the die, and on the last strap pair at the east edge, in three rows 50 um
# apart, which stands for a bump pitch of about 50 um. The straps start 1.0 um into the core (core origin 0.864 um), 0.544 um wide with
# 0.128 um between VDD and VSS, so each point lies on its strap.
[power]
sources.VDD = [
  ["M7", 2.352, 25.0], ["M7", 45.552, 25.0], ["M7", 88.752, 25.0], ["M7", 131.952, 25.0], ["M7", 175.152, 25.0], ["M7", 218.352, 25.0], ["M7", 261.552, 25.0], ["M7", 304.752, 25.0], ["M7", 347.952, 25.0], ["M7", 380.352, 25.0],
  ["M7", 2.352, 75.0], ["M7", 45.552, 75.0], ["M7", 88.752, 75.0], ["M7", 131.952, 75.0], ["M7", 175.152, 75.0], ["M7", 218.352, 75.0], ["M7", 261.552, 75.0], ["M7", 304.752, 75.0], ["M7", 347.952, 75.0], ["M7", 380.352, 75.0],
  ["M7", 2.352, 125.0], ["M7", 45.552, 125.0], ["M7", 88.752, 125.0], ["M7", 131.952, 125.0], ["M7", 175.152, 125.0], ["M7", 218.352, 125.0], ["M7", 261.552, 125.0], ["M7", 304.752, 125.0], ["M7", 347.952, 125.0], ["M7", 380.352, 125.0],
]
sources.VSS = [
  ["M7", 3.024, 25.0], ["M7", 46.224, 25.0], ["M7", 89.424, 25.0], ["M7", 132.624, 25.0], ["M7", 175.824, 25.0], ["M7", 219.024, 25.0], ["M7", 262.224, 25.0], ["M7", 305.424, 25.0], ["M7", 348.624, 25.0], ["M7", 381.024, 25.0],
  ["M7", 3.024, 75.0], ["M7", 46.224, 75.0], ["M7", 89.424, 75.0], ["M7", 132.624, 75.0], ["M7", 175.824, 75.0], ["M7", 219.024, 75.0], ["M7", 262.224, 75.0], ["M7", 305.424, 75.0], ["M7", 348.624, 75.0], ["M7", 381.024, 75.0],
  ["M7", 3.024, 125.0], ["M7", 46.224, 125.0], ["M7", 89.424, 125.0], ["M7", 132.624, 125.0], ["M7", 175.824, 125.0], ["M7", 219.024, 125.0], ["M7", 262.224, 125.0], ["M7", 305.424, 125.0], ["M7", 348.624, 125.0], ["M7", 381.024, 125.0],
]

[routing]
top_supply_layer = "M7"
