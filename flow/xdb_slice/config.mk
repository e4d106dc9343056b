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

# Placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XDB_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(XDB_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(XDB_ROOT)/flow/place_report.tcl
export XDB_SCAN_CHAINS = rx_clk:0 core_clk:1 ring_clk:2
