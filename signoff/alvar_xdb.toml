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
# The chip's grid joins the top's M7 straps from above. Its M8 straps are taken to run east to west
# along the bump rows, 50 um apart, and to join every M7 strap where they cross, so a feed point stands
# on every strap at y = 25, 75 and 125 um. The straps are 1.088 um wide, VSS centered at 1.864 um plus
# multiples of 10.8 um, VDD 1.216 um east of it.
[power]
sources.VDD = [
  ["M7", 3.080, 25.0], ["M7", 13.880, 25.0], ["M7", 24.680, 25.0], ["M7", 35.480, 25.0], ["M7", 46.280, 25.0], ["M7", 57.080, 25.0], ["M7", 67.880, 25.0], ["M7", 78.680, 25.0], ["M7", 89.480, 25.0], ["M7", 100.280, 25.0], ["M7", 111.080, 25.0], ["M7", 121.880, 25.0], ["M7", 132.680, 25.0], ["M7", 143.480, 25.0], ["M7", 154.280, 25.0], ["M7", 165.080, 25.0], ["M7", 175.880, 25.0], ["M7", 186.680, 25.0], ["M7", 197.480, 25.0], ["M7", 208.280, 25.0], ["M7", 219.080, 25.0], ["M7", 229.880, 25.0], ["M7", 240.680, 25.0], ["M7", 251.480, 25.0], ["M7", 262.280, 25.0], ["M7", 273.080, 25.0], ["M7", 283.880, 25.0], ["M7", 294.680, 25.0], ["M7", 305.480, 25.0], ["M7", 316.280, 25.0], ["M7", 327.080, 25.0], ["M7", 337.880, 25.0], ["M7", 348.680, 25.0], ["M7", 359.480, 25.0], ["M7", 370.280, 25.0], ["M7", 381.080, 25.0],
  ["M7", 3.080, 75.0], ["M7", 13.880, 75.0], ["M7", 24.680, 75.0], ["M7", 35.480, 75.0], ["M7", 46.280, 75.0], ["M7", 57.080, 75.0], ["M7", 67.880, 75.0], ["M7", 78.680, 75.0], ["M7", 89.480, 75.0], ["M7", 100.280, 75.0], ["M7", 111.080, 75.0], ["M7", 121.880, 75.0], ["M7", 132.680, 75.0], ["M7", 143.480, 75.0], ["M7", 154.280, 75.0], ["M7", 165.080, 75.0], ["M7", 175.880, 75.0], ["M7", 186.680, 75.0], ["M7", 197.480, 75.0], ["M7", 208.280, 75.0], ["M7", 219.080, 75.0], ["M7", 229.880, 75.0], ["M7", 240.680, 75.0], ["M7", 251.480, 75.0], ["M7", 262.280, 75.0], ["M7", 273.080, 75.0], ["M7", 283.880, 75.0], ["M7", 294.680, 75.0], ["M7", 305.480, 75.0], ["M7", 316.280, 75.0], ["M7", 327.080, 75.0], ["M7", 337.880, 75.0], ["M7", 348.680, 75.0], ["M7", 359.480, 75.0], ["M7", 370.280, 75.0], ["M7", 381.080, 75.0],
  ["M7", 3.080, 125.0], ["M7", 13.880, 125.0], ["M7", 24.680, 125.0], ["M7", 35.480, 125.0], ["M7", 46.280, 125.0], ["M7", 57.080, 125.0], ["M7", 67.880, 125.0], ["M7", 78.680, 125.0], ["M7", 89.480, 125.0], ["M7", 100.280, 125.0], ["M7", 111.080, 125.0], ["M7", 121.880, 125.0], ["M7", 132.680, 125.0], ["M7", 143.480, 125.0], ["M7", 154.280, 125.0], ["M7", 165.080, 125.0], ["M7", 175.880, 125.0], ["M7", 186.680, 125.0], ["M7", 197.480, 125.0], ["M7", 208.280, 125.0], ["M7", 219.080, 125.0], ["M7", 229.880, 125.0], ["M7", 240.680, 125.0], ["M7", 251.480, 125.0], ["M7", 262.280, 125.0], ["M7", 273.080, 125.0], ["M7", 283.880, 125.0], ["M7", 294.680, 125.0], ["M7", 305.480, 125.0], ["M7", 316.280, 125.0], ["M7", 327.080, 125.0], ["M7", 337.880, 125.0], ["M7", 348.680, 125.0], ["M7", 359.480, 125.0], ["M7", 370.280, 125.0], ["M7", 381.080, 125.0],
]
sources.VSS = [
  ["M7", 1.864, 25.0], ["M7", 12.664, 25.0], ["M7", 23.464, 25.0], ["M7", 34.264, 25.0], ["M7", 45.064, 25.0], ["M7", 55.864, 25.0], ["M7", 66.664, 25.0], ["M7", 77.464, 25.0], ["M7", 88.264, 25.0], ["M7", 99.064, 25.0], ["M7", 109.864, 25.0], ["M7", 120.664, 25.0], ["M7", 131.464, 25.0], ["M7", 142.264, 25.0], ["M7", 153.064, 25.0], ["M7", 163.864, 25.0], ["M7", 174.664, 25.0], ["M7", 185.464, 25.0], ["M7", 196.264, 25.0], ["M7", 207.064, 25.0], ["M7", 217.864, 25.0], ["M7", 228.664, 25.0], ["M7", 239.464, 25.0], ["M7", 250.264, 25.0], ["M7", 261.064, 25.0], ["M7", 271.864, 25.0], ["M7", 282.664, 25.0], ["M7", 293.464, 25.0], ["M7", 304.264, 25.0], ["M7", 315.064, 25.0], ["M7", 325.864, 25.0], ["M7", 336.664, 25.0], ["M7", 347.464, 25.0], ["M7", 358.264, 25.0], ["M7", 369.064, 25.0], ["M7", 379.864, 25.0],
  ["M7", 1.864, 75.0], ["M7", 12.664, 75.0], ["M7", 23.464, 75.0], ["M7", 34.264, 75.0], ["M7", 45.064, 75.0], ["M7", 55.864, 75.0], ["M7", 66.664, 75.0], ["M7", 77.464, 75.0], ["M7", 88.264, 75.0], ["M7", 99.064, 75.0], ["M7", 109.864, 75.0], ["M7", 120.664, 75.0], ["M7", 131.464, 75.0], ["M7", 142.264, 75.0], ["M7", 153.064, 75.0], ["M7", 163.864, 75.0], ["M7", 174.664, 75.0], ["M7", 185.464, 75.0], ["M7", 196.264, 75.0], ["M7", 207.064, 75.0], ["M7", 217.864, 75.0], ["M7", 228.664, 75.0], ["M7", 239.464, 75.0], ["M7", 250.264, 75.0], ["M7", 261.064, 75.0], ["M7", 271.864, 75.0], ["M7", 282.664, 75.0], ["M7", 293.464, 75.0], ["M7", 304.264, 75.0], ["M7", 315.064, 75.0], ["M7", 325.864, 75.0], ["M7", 336.664, 75.0], ["M7", 347.464, 75.0], ["M7", 358.264, 75.0], ["M7", 369.064, 75.0], ["M7", 379.864, 75.0],
  ["M7", 1.864, 125.0], ["M7", 12.664, 125.0], ["M7", 23.464, 125.0], ["M7", 34.264, 125.0], ["M7", 45.064, 125.0], ["M7", 55.864, 125.0], ["M7", 66.664, 125.0], ["M7", 77.464, 125.0], ["M7", 88.264, 125.0], ["M7", 99.064, 125.0], ["M7", 109.864, 125.0], ["M7", 120.664, 125.0], ["M7", 131.464, 125.0], ["M7", 142.264, 125.0], ["M7", 153.064, 125.0], ["M7", 163.864, 125.0], ["M7", 174.664, 125.0], ["M7", 185.464, 125.0], ["M7", 196.264, 125.0], ["M7", 207.064, 125.0], ["M7", 217.864, 125.0], ["M7", 228.664, 125.0], ["M7", 239.464, 125.0], ["M7", 250.264, 125.0], ["M7", 261.064, 125.0], ["M7", 271.864, 125.0], ["M7", 282.664, 125.0], ["M7", 293.464, 125.0], ["M7", 304.264, 125.0], ["M7", 315.064, 125.0], ["M7", 325.864, 125.0], ["M7", 336.664, 125.0], ["M7", 347.464, 125.0], ["M7", 358.264, 125.0], ["M7", 369.064, 125.0], ["M7", 379.864, 125.0],
]

[routing]
top_supply_layer = "M7"
