# Link partition sign-off settings shared by the base and the metal ECO

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/xdb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/xdb_slice_shift.sdc"]

# Port budgets, by interface
[[timing.port]]
name = "phy_rx_data*"
modes = ["func"]
input_ns = [0.35, 0.35]
against = "pin"                     # the PHY launches 350 ps after rx_clk at the pin

[[timing.port]]
name = "phy_tx_data*"
modes = ["func"]
output_ns = [0.0, 0.35]

# Inputs come from top registers across up to 400 um of wire, which takes 40% of the period and leaves
# 60% to the buffer read and CRC check behind eb_rd_addr. Registered outputs need only 40%, and leave 60%
# to the top's one-cycle CRC merge and sequence check.
[[timing.port]]
name = ["eb_rd_*", "eb_train_req", "tx_slice_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["rx_slice_*", "eb_aligned", "eb_rx_in_reset"]
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

# The chain ends take the share of the other outputs in func, where nothing samples them once stitched
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# The tester drives and samples the other ports against scan_clk as it does the scan ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_status.request", "u_rx_status.reading"]
reason = "the training request and the first-read flag are core_clk levels held until the receive domain answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.train_prev"]
reason = "the receive domain's answer to the training request is a level that the core domain samples in u_rx_status"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb_store.aligned"]
reason = "lane alignment done is a level that the core domain samples in u_rx_status"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*_req", "u_regs.*_ack"]
reason = "requests and acknowledges of the ring handshakes for maps, offsets and snapshots are levels held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_rx_shadow.q", "u_regs.u_tx_shadow.q", "u_regs.u_rx_snapshot.q", "u_regs.u_core_snapshot.q", "u_regs.clear_flags"]
reason = "maps, offsets, snapshots and counter clears stay still from the request until the acknowledge, and the using domain loads them on its synchronized handshake"

[[crossing]]
scheme = "other"
from = ["u_eb_store.g_entry[*].stored"]
reason = "buffer words are read only at entries that the top's synchronized write pointer shows written, through eb_rd_addr from the top, so each is still at least two core cycles old when sampled"

[[crossing]]
scheme = "reset"
from = ["u_deskew.in_reset"]
reason = "the receive domain's reset level is sampled by a two-stage synchronizer in u_rx_status"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw asynchronous resets, each into the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "static"
from = ["rx_rst_n", "core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds the resets released while the chains shift, and test_mode overrides the synchronized resets"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches one chain for each clock tree"

# Supply
# The top's M6 straps join every M5 strap of the partition, so the partition is fed over its M5 supply
# pins and needs no feed points of its own.
[routing]
top_supply_layer = "M5"
