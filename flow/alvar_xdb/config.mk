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
export GDS_ALLOW_EMPTY = fakeram.* xdb_slice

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

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XDB_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(XDB_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(XDB_ROOT)/flow/place_report.tcl
export XDB_SCAN_CHAINS = core_clk:12,13,14 ring_clk:15
