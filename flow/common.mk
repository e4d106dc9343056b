# Settings shared by both levels

export PLATFORM = asap7
export XDB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export XDB_BUILD ?= $(XDB_ROOT)/build

# The partition's rx_clk insertion at its pointer registers, which the top's constraints add to the
# bound on each pointer bit
export XDB_SLICE_LATENCY ?= $(XDB_BUILD)/xdb_slice/views/xdb_slice_latency.tcl

# Cell libraries
# RVT comes first, so flops and clock buffers are RVT. LVT serves the late paths. Placement is timed
# at the slow corner alone, and the stages from the clock tree on are repaired at both corners.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
XDB_CORNERS = slow fast

# Clock tree
# Each leaf buffer drives up to 32 registers, which keeps the rx_clk tree of the partition at seven
# levels and under its 350 ps.
XDB_CTS_CLUSTER_SIZE = 32

# Delay cells for hold repair after the tree
export XDB_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Cells kept out of the layout
# The platform sets this list itself, so the flow passes it on make's command line.
# DFFHQx4 has no scan twin, and scan cells enter only through the swap after the floorplan.
XDB_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan checks
# Utilization after placement must land within this many points of the level's target.
export XDB_UTILIZATION_TOLERANCE = 3

# Scan
export XDB_SCAN_SWAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3
# Cells are matched by names without brackets. A chain never ends on a synchronizer's first stage.
# Every chain ends on a flop that reset sets, by default a reset synchronizer's second stage, and the
# stitch stops where a tree has fewer such flops than chains.
export XDB_SYNC_FIRST_STAGES = *.stage1* *.stages0*
export XDB_CHAIN_ENDS = *reset.stages1*

# Spare cells
# Each island holds these cells, as name:cell:count, in this order along its row. The tie-low cell
# stands in the middle, so that the tie net stays short.
export XDB_SPARE_CELLS = inv:INVx1_ASAP7_75t_R:2 nand2:NAND2x1_ASAP7_75t_R:2 aoi21:AOI21x1_ASAP7_75t_R:1 \
  buf:BUFx2_ASAP7_75t_R:1 tielo:TIELOx1_ASAP7_75t_R:1 tiehi:TIEHIx1_ASAP7_75t_R:1 \
  oai21:OAI21x1_ASAP7_75t_R:1 nor2:NOR2x1_ASAP7_75t_R:2 flop:SDFHx1_ASAP7_75t_R:1
