# Top level settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = alvar_xdb
export XDB_LEVEL_BUILD = $(XDB_BUILD)/alvar_xdb
export XDB_PARTITION_VIEWS = $(XDB_BUILD)/xdb_slice/views

# Synthesis
export SDC_FILE ?= $(XDB_ROOT)/flow/constraints/alvar_xdb_func.sdc
export XDB_PLANNED_CELLS = 16000

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(XDB_PARTITION_VIEWS)/xdb_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(XDB_PARTITION_VIEWS)/xdb_slice_slow.lib
export ADDITIONAL_GDS = $(XDB_BUILD)/xdb_slice/results/asap7/xdb_slice/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# Floorplan
# Utilization counts the top's own cells and the SRAMs over the core less partitions and channels.
# Port buffers and the repair of wires across the die add about a fifth to the synthesized area
# before it is measured.
export XDB_UTILIZATION = 52
export XDB_PLACEMENT_GROWTH = 1.2
export XDB_ASPECT = 2.5
export XDB_CHANNEL = 10
export XDB_CHANNEL_MAX = 12
# An SRAM pin channel of 21.6 um keeps 17.6 um of rows between the 2 um halos, above the 16 um that
# a row beside a macro needs for its taps.
export XDB_SRAM_CHANNEL = 21.6
# The strip below the partitions holds eight rows of port buffers outside the partitions' halo.
export XDB_PORT_STRIP = 4.32
export XDB_SRAM_CLEARANCE = 6.48
-include $(XDB_LEVEL_BUILD)/floorplan.mk
export XDB_FLOORPLAN_TCL = $(XDB_LEVEL_BUILD)/floorplan.tcl
export FOOTPRINT_TCL = $(XDB_ROOT)/flow/alvar_xdb/pins.tcl
export POST_FLOORPLAN_TCL = $(XDB_ROOT)/flow/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macro placement
export MACRO_PLACEMENT_TCL = $(XDB_ROOT)/flow/alvar_xdb/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Taps and power grid
export TAPCELL_TCL = $(XDB_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(XDB_ROOT)/flow/alvar_xdb/pdn.tcl

# Spare cells
# Islands of spare cells stand on a grid over the rows once the grid is laid, so that placement
# works around them. Every logic cell must have each spare type within the reach, and the spares must
# make up a share of the placed cells between the two limits, in percent.
export POST_PDN_TCL = $(XDB_ROOT)/flow/spare_cells.tcl
export XDB_SPARE_PITCH = 28
export XDB_SPARE_REACH = 20
export XDB_SPARE_SHARE = 1 2

# Placement
export PLACE_DENSITY = 0.60
# Clock gates are held at the middle of their registers through global placement, where the tree
# builder will move them, so that their enable logic is placed beside them.
export PRE_GLOBAL_PLACE_TCL = $(XDB_ROOT)/flow/clock_gates_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(XDB_ROOT)/flow/clock_gates_free.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XDB_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(XDB_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(XDB_ROOT)/flow/place_report.tcl
export XDB_SCAN_CHAINS = core_clk:12,13,14 ring_clk:15
# The core_clk tree has one reset synchronizer for its three chains, so the transmit builder's slot and
# mode registers, which core reset clears, end the other two.
export XDB_CHAIN_ENDS = *reset.stages1* u_link.u_tx.tx_slice_slot* u_link.u_tx.tx_slice_mode*

# Clock tree
# The core_clk root mux and root gates are placed beside the core_clk pin, and the tree's mean at the
# top's registers is padded behind the root mux up to 569 ps at the slow corner as the flow estimates
# it. Extraction then puts the top's registers about 15 ps earlier, near 554 ps, and the read
# decision's registers about 60 ps earlier still, which keeps the top's skew under 80 ps. The partitions' core_clk pins
# are taken off the tree and driven from the root mux earlier by the insertion that their views publish.
# The SRAM clock pins are hung on the register tree after the build. scan_clk gets its own buffers in
# the shift session.
export PRE_CTS_TCL = $(XDB_ROOT)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(XDB_ROOT)/flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export XDB_SHIFT_SDC = $(XDB_ROOT)/flow/constraints/alvar_xdb_shift.sdc
# In shift the top's registers aim 30 ps after the partitions' mean by the flow's estimate, about 15 ps once
# extracted, which leaves the top's outputs some hold margin against the mean over both levels.
export XDB_SHIFT_TOP_OFFSET = 30
export XDB_PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export XDB_CLOCK_AIMS = core_clk:569
# The partitions' pins aim 3 ps after the top's mean less their published insertion, a little over one
# delay buffer after the branch's own arrival, so every partition pin takes one and the four partitions'
# registers stay together. An aim 6.3 ps before the top's mean, where the timing ECO puts the top against
# them, gave two partition pins a delay buffer and two none, 26 ps apart. The ECO then moves the top's
# registers about 9 ps later, which the stops below leave room for.
export XDB_PARTITION_CLOCK_OFFSET = 3
# The tree stage stops when its estimate puts the core_clk skew over both levels past 85 ps, the
# target of the block's clock trees, or a core_clk register of either level past 600 ps. The estimate
# read the latest register 15 ps later than the extracted wires in this release's builds.
export XDB_CLOCK_SKEW_STOP = 85
export XDB_CLOCK_LATEST_STOP = core_clk:600
# A delay buffer is a step of about 35 ps, so the last delay buffers of the root, of the read decision's
# branch and of the scan root take slower cells until the arrival is within 5 ps of its aim. The
# partition branches take buffers alone, since extraction put a delay cell beside a partition pin 24 ps
# later than the flow's estimate.
export XDB_CLOCK_TRIM_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
export XDB_BRANCH_TRIM_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
# The read decision's launching registers hang on a net of the tree about 50 ps ahead of the rest.
# Their own inputs are a synchronizer's wire and the read pointer's next value, with most of the cycle
# to spare, while the read decision crosses the block into the partitions in one cycle.
export XDB_EARLY_REGISTERS = u_align.g_module*.u_pointer_sync.sync_out* u_align.code_before* u_align.code_agree*
export XDB_EARLY_SKEW = 50
export XDB_ROOT_CLOCK = core_clk
export XDB_ROOT_GATES = u_clocks.*
export XDB_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export XDB_BRANCH_CELL = BUFx12f_ASAP7_75t_R
export XDB_BRANCH_SPACING = 50
export XDB_BRANCH_STEP = 25
export XDB_SRAM_CLOCK_DRIVER = BUFx12f_ASAP7_75t_R
# Each SRAM is clocked 20 ps ahead of the mean of its registers. On the layouts of the last release the
# write data inputs held about 3,200 of the top's hold cells against the model's 50 ps hold time, and
# the SRAM paths kept 76 ps of setup into the inputs and 48 ps out of them (runs/hold-buffers.rst).
export XDB_SRAM_CLOCK_LEAD = 20
# Hold repair margins
# The tree stage repairs hold to the 5 ps that sign-off must keep plus what its placement estimate
# hides: 5.1 ps, the 95th percentile of the estimate's optimism against extracted wires at the fast
# corner on the layouts of release 1.0.1 (make hold-estimate). The global-route stage repairs no hold,
# since its repair kept adding buffers after every endpoint had met its margin (about 2,800 of 3,160
# at the top in one build), and the ECO stage repairs what the extracted wires show.
export XDB_TREE_HOLD_MARGIN = 10
export XDB_ROUTE_HOLD_MARGIN = -100
export HOLD_SLACK_MARGIN = $(if $(filter route,$(XDB_STAGE)),$(XDB_ROUTE_HOLD_MARGIN),$(XDB_TREE_HOLD_MARGIN))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(XDB_PARTITION_VIEWS)/xdb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(XDB_PARTITION_VIEWS)/xdb_slice_fast.lib

# Routing
# The run stops after global routing when it overflows or misses setup by more than these. The top's
# read-decision paths cross the block and miss by about 40 ps at global routing, which detailed routing
# brought to about 20 ps, so the top goes on within 5% of the period and leaves the rest to its ECO.
export POST_GLOBAL_ROUTE_TCL = $(XDB_ROOT)/flow/route_check.tcl
export XDB_OVERFLOW_LIMIT = 10
export XDB_SETUP_LIMIT = 50
