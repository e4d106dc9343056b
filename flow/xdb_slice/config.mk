# Link partition settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = xdb_slice
export XDB_LEVEL_BUILD = $(XDB_BUILD)/xdb_slice

# Synthesis
export SDC_FILE ?= $(XDB_ROOT)/flow/constraints/xdb_slice_func.sdc

# Floorplan
# The core is sized by flow/floorplan.py from the synthesized cells with scan flops in. Port buffers,
# repair and taps add about 5% to that area before utilization is measured.
export XDB_UTILIZATION = 58
export XDB_PLACEMENT_GROWTH = 1.05
-include $(XDB_LEVEL_BUILD)/floorplan.mk
export XDB_FLOORPLAN_TCL = $(XDB_LEVEL_BUILD)/floorplan.tcl
export FOOTPRINT_TCL = $(XDB_ROOT)/flow/xdb_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(XDB_ROOT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Taps and power grid
export TAPCELL_TCL = $(XDB_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(XDB_ROOT)/flow/xdb_slice/pdn.tcl

# Spare cells
# Islands of spare cells stand on a grid over the rows once the grid is laid, so that placement
# works around them. Every logic cell must have each spare type within the reach, and the spares must
# make up a share of the placed cells between the two limits, in percent.
export POST_PDN_TCL = $(XDB_ROOT)/flow/spare_cells.tcl
export XDB_SPARE_PITCH = 17.5
export XDB_SPARE_REACH = 20
export XDB_SPARE_SHARE = 1 2
# The grid leaves out a 6 um band along the north edge. The top's read address enters there and its
# decode into the check banks' clock-gate enables sits in that band, the partition's latest path. With
# islands across it in the first build the path lost 9 ps of setup against release 1.1. The north
# rows stay within reach of the islands below the band.
export XDB_SPARE_KEEPOUT = north 6

# Placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XDB_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(XDB_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(XDB_ROOT)/flow/place_report.tcl
export XDB_SCAN_CHAINS = rx_clk:0 core_clk:1 ring_clk:2

# Clock tree
# The tree is built for rx_clk, core_clk, ring_clk and scan_clk behind the root muxes. rx_clk aims at
# a mean of 250 ps at the slow corner and is padded at its port if the tree comes in earlier. It must
# stay below the 350 ps at which the PHY data changes. core_clk keeps the tree's own insertion, which
# the partition's views publish to the top.
export PRE_CTS_TCL = $(XDB_ROOT)/flow/clock_prepare.tcl
# The core_clk root mux is placed beside its pin on the north edge before the tree is built. Left to
# placement it sat 43 um south of the pin behind three buffers, and the tree behind it took two more
# levels. The partition has no root clock gates.
export XDB_ROOT_CLOCK = core_clk
export XDB_ROOT_GATES =
# The builder gets no clock inverters. With them offered, replays of the tree stage on the placement with
# the spare islands built the rx_clk tree one level deeper, about 30 ps later at the latest register.
export XDB_CLOCK_DONT_USE = CKINV*
# The tree stage stops when its estimate puts an rx_clk register past 330 ps. The estimate read 5 ps
# more than the routed layout in the last release, and the limit is 350 ps.
export XDB_CLOCK_LATEST_STOP = rx_clk:330
export POST_CTS_TCL = $(XDB_ROOT)/flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export XDB_SHIFT_SDC = $(XDB_ROOT)/flow/constraints/xdb_slice_shift.sdc
# Each tree's root mux takes delay on its scan_clk input until every tree shifts at the longest one's mean.
export XDB_SHIFT_BALANCE = 1
export XDB_PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export XDB_CLOCK_AIMS = rx_clk:250
export XDB_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
# Hold repair margins
# The tree stage repairs hold to the 5 ps that sign-off must keep plus what its placement estimate
# hides: 3.5 ps, the 95th percentile of the estimate's optimism against extracted wires at the fast
# corner on the layouts of release 1.0.1 (make hold-estimate). The global-route stage repairs no hold,
# since its repair kept adding buffers after every endpoint had met its margin (about 2,800 of 3,160
# at the top in one build), and the ECO stage repairs what the extracted wires show.
export XDB_TREE_HOLD_MARGIN = 9
export XDB_ROUTE_HOLD_MARGIN = -100
export HOLD_SLACK_MARGIN = $(if $(filter route,$(XDB_STAGE)),$(XDB_ROUTE_HOLD_MARGIN),$(XDB_TREE_HOLD_MARGIN))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Routing
# The run stops after global routing when it overflows or misses setup by more than these.
export POST_GLOBAL_ROUTE_TCL = $(XDB_ROOT)/flow/route_check.tcl
export XDB_OVERFLOW_LIMIT = 10
export XDB_SETUP_LIMIT = 30
