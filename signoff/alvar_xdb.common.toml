# Alvar-XDB top level sign-off settings shared by the base and the metal ECO

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/alvar_xdb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/alvar_xdb_shift.sdc"]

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
# on every strap at y = 25, 75 and 125 um. The straps are 0.544 um wide, VSS centered at 1.864 um plus
# multiples of 5.4 um, VDD 0.672 um east of it.
[power]
sources.VDD = [
  ["M7", 2.536, 25.0], ["M7", 7.936, 25.0], ["M7", 13.336, 25.0], ["M7", 18.736, 25.0], ["M7", 24.136, 25.0], ["M7", 29.536, 25.0], ["M7", 34.936, 25.0], ["M7", 40.336, 25.0],
  ["M7", 45.736, 25.0], ["M7", 51.136, 25.0], ["M7", 56.536, 25.0], ["M7", 61.936, 25.0], ["M7", 67.336, 25.0], ["M7", 72.736, 25.0], ["M7", 78.136, 25.0], ["M7", 83.536, 25.0],
  ["M7", 88.936, 25.0], ["M7", 94.336, 25.0], ["M7", 99.736, 25.0], ["M7", 105.136, 25.0], ["M7", 110.536, 25.0], ["M7", 115.936, 25.0], ["M7", 121.336, 25.0], ["M7", 126.736, 25.0],
  ["M7", 132.136, 25.0], ["M7", 137.536, 25.0], ["M7", 142.936, 25.0], ["M7", 148.336, 25.0], ["M7", 153.736, 25.0], ["M7", 159.136, 25.0], ["M7", 164.536, 25.0], ["M7", 169.936, 25.0],
  ["M7", 175.336, 25.0], ["M7", 180.736, 25.0], ["M7", 186.136, 25.0], ["M7", 191.536, 25.0], ["M7", 196.936, 25.0], ["M7", 202.336, 25.0], ["M7", 207.736, 25.0], ["M7", 213.136, 25.0],
  ["M7", 218.536, 25.0], ["M7", 223.936, 25.0], ["M7", 229.336, 25.0], ["M7", 234.736, 25.0], ["M7", 240.136, 25.0], ["M7", 245.536, 25.0], ["M7", 250.936, 25.0], ["M7", 256.336, 25.0],
  ["M7", 261.736, 25.0], ["M7", 267.136, 25.0], ["M7", 272.536, 25.0], ["M7", 277.936, 25.0], ["M7", 283.336, 25.0], ["M7", 288.736, 25.0], ["M7", 294.136, 25.0], ["M7", 299.536, 25.0],
  ["M7", 304.936, 25.0], ["M7", 310.336, 25.0], ["M7", 315.736, 25.0], ["M7", 321.136, 25.0], ["M7", 326.536, 25.0], ["M7", 331.936, 25.0], ["M7", 337.336, 25.0], ["M7", 342.736, 25.0],
  ["M7", 348.136, 25.0], ["M7", 353.536, 25.0], ["M7", 358.936, 25.0], ["M7", 364.336, 25.0], ["M7", 369.736, 25.0], ["M7", 375.136, 25.0], ["M7", 380.536, 25.0], ["M7", 385.936, 25.0],
  ["M7", 2.536, 75.0], ["M7", 7.936, 75.0], ["M7", 13.336, 75.0], ["M7", 18.736, 75.0], ["M7", 24.136, 75.0], ["M7", 29.536, 75.0], ["M7", 34.936, 75.0], ["M7", 40.336, 75.0],
  ["M7", 45.736, 75.0], ["M7", 51.136, 75.0], ["M7", 56.536, 75.0], ["M7", 61.936, 75.0], ["M7", 67.336, 75.0], ["M7", 72.736, 75.0], ["M7", 78.136, 75.0], ["M7", 83.536, 75.0],
  ["M7", 88.936, 75.0], ["M7", 94.336, 75.0], ["M7", 99.736, 75.0], ["M7", 105.136, 75.0], ["M7", 110.536, 75.0], ["M7", 115.936, 75.0], ["M7", 121.336, 75.0], ["M7", 126.736, 75.0],
  ["M7", 132.136, 75.0], ["M7", 137.536, 75.0], ["M7", 142.936, 75.0], ["M7", 148.336, 75.0], ["M7", 153.736, 75.0], ["M7", 159.136, 75.0], ["M7", 164.536, 75.0], ["M7", 169.936, 75.0],
  ["M7", 175.336, 75.0], ["M7", 180.736, 75.0], ["M7", 186.136, 75.0], ["M7", 191.536, 75.0], ["M7", 196.936, 75.0], ["M7", 202.336, 75.0], ["M7", 207.736, 75.0], ["M7", 213.136, 75.0],
  ["M7", 218.536, 75.0], ["M7", 223.936, 75.0], ["M7", 229.336, 75.0], ["M7", 234.736, 75.0], ["M7", 240.136, 75.0], ["M7", 245.536, 75.0], ["M7", 250.936, 75.0], ["M7", 256.336, 75.0],
  ["M7", 261.736, 75.0], ["M7", 267.136, 75.0], ["M7", 272.536, 75.0], ["M7", 277.936, 75.0], ["M7", 283.336, 75.0], ["M7", 288.736, 75.0], ["M7", 294.136, 75.0], ["M7", 299.536, 75.0],
  ["M7", 304.936, 75.0], ["M7", 310.336, 75.0], ["M7", 315.736, 75.0], ["M7", 321.136, 75.0], ["M7", 326.536, 75.0], ["M7", 331.936, 75.0], ["M7", 337.336, 75.0], ["M7", 342.736, 75.0],
  ["M7", 348.136, 75.0], ["M7", 353.536, 75.0], ["M7", 358.936, 75.0], ["M7", 364.336, 75.0], ["M7", 369.736, 75.0], ["M7", 375.136, 75.0], ["M7", 380.536, 75.0], ["M7", 385.936, 75.0],
  ["M7", 2.536, 125.0], ["M7", 7.936, 125.0], ["M7", 13.336, 125.0], ["M7", 18.736, 125.0], ["M7", 24.136, 125.0], ["M7", 29.536, 125.0], ["M7", 34.936, 125.0], ["M7", 40.336, 125.0],
  ["M7", 45.736, 125.0], ["M7", 51.136, 125.0], ["M7", 56.536, 125.0], ["M7", 61.936, 125.0], ["M7", 67.336, 125.0], ["M7", 72.736, 125.0], ["M7", 78.136, 125.0], ["M7", 83.536, 125.0],
  ["M7", 88.936, 125.0], ["M7", 94.336, 125.0], ["M7", 99.736, 125.0], ["M7", 105.136, 125.0], ["M7", 110.536, 125.0], ["M7", 115.936, 125.0], ["M7", 121.336, 125.0], ["M7", 126.736, 125.0],
  ["M7", 132.136, 125.0], ["M7", 137.536, 125.0], ["M7", 142.936, 125.0], ["M7", 148.336, 125.0], ["M7", 153.736, 125.0], ["M7", 159.136, 125.0], ["M7", 164.536, 125.0], ["M7", 169.936, 125.0],
  ["M7", 175.336, 125.0], ["M7", 180.736, 125.0], ["M7", 186.136, 125.0], ["M7", 191.536, 125.0], ["M7", 196.936, 125.0], ["M7", 202.336, 125.0], ["M7", 207.736, 125.0], ["M7", 213.136, 125.0],
  ["M7", 218.536, 125.0], ["M7", 223.936, 125.0], ["M7", 229.336, 125.0], ["M7", 234.736, 125.0], ["M7", 240.136, 125.0], ["M7", 245.536, 125.0], ["M7", 250.936, 125.0], ["M7", 256.336, 125.0],
  ["M7", 261.736, 125.0], ["M7", 267.136, 125.0], ["M7", 272.536, 125.0], ["M7", 277.936, 125.0], ["M7", 283.336, 125.0], ["M7", 288.736, 125.0], ["M7", 294.136, 125.0], ["M7", 299.536, 125.0],
  ["M7", 304.936, 125.0], ["M7", 310.336, 125.0], ["M7", 315.736, 125.0], ["M7", 321.136, 125.0], ["M7", 326.536, 125.0], ["M7", 331.936, 125.0], ["M7", 337.336, 125.0], ["M7", 342.736, 125.0],
  ["M7", 348.136, 125.0], ["M7", 353.536, 125.0], ["M7", 358.936, 125.0], ["M7", 364.336, 125.0], ["M7", 369.736, 125.0], ["M7", 375.136, 125.0], ["M7", 380.536, 125.0], ["M7", 385.936, 125.0],
]
sources.VSS = [
  ["M7", 1.864, 25.0], ["M7", 7.264, 25.0], ["M7", 12.664, 25.0], ["M7", 18.064, 25.0], ["M7", 23.464, 25.0], ["M7", 28.864, 25.0], ["M7", 34.264, 25.0], ["M7", 39.664, 25.0],
  ["M7", 45.064, 25.0], ["M7", 50.464, 25.0], ["M7", 55.864, 25.0], ["M7", 61.264, 25.0], ["M7", 66.664, 25.0], ["M7", 72.064, 25.0], ["M7", 77.464, 25.0], ["M7", 82.864, 25.0],
  ["M7", 88.264, 25.0], ["M7", 93.664, 25.0], ["M7", 99.064, 25.0], ["M7", 104.464, 25.0], ["M7", 109.864, 25.0], ["M7", 115.264, 25.0], ["M7", 120.664, 25.0], ["M7", 126.064, 25.0],
  ["M7", 131.464, 25.0], ["M7", 136.864, 25.0], ["M7", 142.264, 25.0], ["M7", 147.664, 25.0], ["M7", 153.064, 25.0], ["M7", 158.464, 25.0], ["M7", 163.864, 25.0], ["M7", 169.264, 25.0],
  ["M7", 174.664, 25.0], ["M7", 180.064, 25.0], ["M7", 185.464, 25.0], ["M7", 190.864, 25.0], ["M7", 196.264, 25.0], ["M7", 201.664, 25.0], ["M7", 207.064, 25.0], ["M7", 212.464, 25.0],
  ["M7", 217.864, 25.0], ["M7", 223.264, 25.0], ["M7", 228.664, 25.0], ["M7", 234.064, 25.0], ["M7", 239.464, 25.0], ["M7", 244.864, 25.0], ["M7", 250.264, 25.0], ["M7", 255.664, 25.0],
  ["M7", 261.064, 25.0], ["M7", 266.464, 25.0], ["M7", 271.864, 25.0], ["M7", 277.264, 25.0], ["M7", 282.664, 25.0], ["M7", 288.064, 25.0], ["M7", 293.464, 25.0], ["M7", 298.864, 25.0],
  ["M7", 304.264, 25.0], ["M7", 309.664, 25.0], ["M7", 315.064, 25.0], ["M7", 320.464, 25.0], ["M7", 325.864, 25.0], ["M7", 331.264, 25.0], ["M7", 336.664, 25.0], ["M7", 342.064, 25.0],
  ["M7", 347.464, 25.0], ["M7", 352.864, 25.0], ["M7", 358.264, 25.0], ["M7", 363.664, 25.0], ["M7", 369.064, 25.0], ["M7", 374.464, 25.0], ["M7", 379.864, 25.0], ["M7", 385.264, 25.0],
  ["M7", 1.864, 75.0], ["M7", 7.264, 75.0], ["M7", 12.664, 75.0], ["M7", 18.064, 75.0], ["M7", 23.464, 75.0], ["M7", 28.864, 75.0], ["M7", 34.264, 75.0], ["M7", 39.664, 75.0],
  ["M7", 45.064, 75.0], ["M7", 50.464, 75.0], ["M7", 55.864, 75.0], ["M7", 61.264, 75.0], ["M7", 66.664, 75.0], ["M7", 72.064, 75.0], ["M7", 77.464, 75.0], ["M7", 82.864, 75.0],
  ["M7", 88.264, 75.0], ["M7", 93.664, 75.0], ["M7", 99.064, 75.0], ["M7", 104.464, 75.0], ["M7", 109.864, 75.0], ["M7", 115.264, 75.0], ["M7", 120.664, 75.0], ["M7", 126.064, 75.0],
  ["M7", 131.464, 75.0], ["M7", 136.864, 75.0], ["M7", 142.264, 75.0], ["M7", 147.664, 75.0], ["M7", 153.064, 75.0], ["M7", 158.464, 75.0], ["M7", 163.864, 75.0], ["M7", 169.264, 75.0],
  ["M7", 174.664, 75.0], ["M7", 180.064, 75.0], ["M7", 185.464, 75.0], ["M7", 190.864, 75.0], ["M7", 196.264, 75.0], ["M7", 201.664, 75.0], ["M7", 207.064, 75.0], ["M7", 212.464, 75.0],
  ["M7", 217.864, 75.0], ["M7", 223.264, 75.0], ["M7", 228.664, 75.0], ["M7", 234.064, 75.0], ["M7", 239.464, 75.0], ["M7", 244.864, 75.0], ["M7", 250.264, 75.0], ["M7", 255.664, 75.0],
  ["M7", 261.064, 75.0], ["M7", 266.464, 75.0], ["M7", 271.864, 75.0], ["M7", 277.264, 75.0], ["M7", 282.664, 75.0], ["M7", 288.064, 75.0], ["M7", 293.464, 75.0], ["M7", 298.864, 75.0],
  ["M7", 304.264, 75.0], ["M7", 309.664, 75.0], ["M7", 315.064, 75.0], ["M7", 320.464, 75.0], ["M7", 325.864, 75.0], ["M7", 331.264, 75.0], ["M7", 336.664, 75.0], ["M7", 342.064, 75.0],
  ["M7", 347.464, 75.0], ["M7", 352.864, 75.0], ["M7", 358.264, 75.0], ["M7", 363.664, 75.0], ["M7", 369.064, 75.0], ["M7", 374.464, 75.0], ["M7", 379.864, 75.0], ["M7", 385.264, 75.0],
  ["M7", 1.864, 125.0], ["M7", 7.264, 125.0], ["M7", 12.664, 125.0], ["M7", 18.064, 125.0], ["M7", 23.464, 125.0], ["M7", 28.864, 125.0], ["M7", 34.264, 125.0], ["M7", 39.664, 125.0],
  ["M7", 45.064, 125.0], ["M7", 50.464, 125.0], ["M7", 55.864, 125.0], ["M7", 61.264, 125.0], ["M7", 66.664, 125.0], ["M7", 72.064, 125.0], ["M7", 77.464, 125.0], ["M7", 82.864, 125.0],
  ["M7", 88.264, 125.0], ["M7", 93.664, 125.0], ["M7", 99.064, 125.0], ["M7", 104.464, 125.0], ["M7", 109.864, 125.0], ["M7", 115.264, 125.0], ["M7", 120.664, 125.0], ["M7", 126.064, 125.0],
  ["M7", 131.464, 125.0], ["M7", 136.864, 125.0], ["M7", 142.264, 125.0], ["M7", 147.664, 125.0], ["M7", 153.064, 125.0], ["M7", 158.464, 125.0], ["M7", 163.864, 125.0], ["M7", 169.264, 125.0],
  ["M7", 174.664, 125.0], ["M7", 180.064, 125.0], ["M7", 185.464, 125.0], ["M7", 190.864, 125.0], ["M7", 196.264, 125.0], ["M7", 201.664, 125.0], ["M7", 207.064, 125.0], ["M7", 212.464, 125.0],
  ["M7", 217.864, 125.0], ["M7", 223.264, 125.0], ["M7", 228.664, 125.0], ["M7", 234.064, 125.0], ["M7", 239.464, 125.0], ["M7", 244.864, 125.0], ["M7", 250.264, 125.0], ["M7", 255.664, 125.0],
  ["M7", 261.064, 125.0], ["M7", 266.464, 125.0], ["M7", 271.864, 125.0], ["M7", 277.264, 125.0], ["M7", 282.664, 125.0], ["M7", 288.064, 125.0], ["M7", 293.464, 125.0], ["M7", 298.864, 125.0],
  ["M7", 304.264, 125.0], ["M7", 309.664, 125.0], ["M7", 315.064, 125.0], ["M7", 320.464, 125.0], ["M7", 325.864, 125.0], ["M7", 331.264, 125.0], ["M7", 336.664, 125.0], ["M7", 342.064, 125.0],
  ["M7", 347.464, 125.0], ["M7", 352.864, 125.0], ["M7", 358.264, 125.0], ["M7", 363.664, 125.0], ["M7", 369.064, 125.0], ["M7", 374.464, 125.0], ["M7", 379.864, 125.0], ["M7", 385.264, 125.0],
]

[routing]
top_supply_layer = "M7"
