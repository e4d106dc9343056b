# Project checks on placed and routed levels

CHECKS_BUILD = $(XDB_BUILD)/checks

# The build that the reports read: after the metal ECO, the released block's folder of links
REPORT_BUILD ?= $(if $(wildcard $(XDB_BUILD)/released.done),$(XDB_BUILD)/released,$(XDB_BUILD))

# The design description whose bench the block simulations run: the metal ECO's patched copy for the
# released block, whose spares repeat logical lane 15
export XDB_DESIGN_JSON = $(if $(filter $(XDB_BUILD)/released,$(REPORT_BUILD)),$(METAL_DIR)/design.json,design.json)

# Extracted parasitics for the Gray bus report, as LEVEL=FILE; placed levels use estimates
GRAY_SPEF ?=

.PHONY: scan-check scan-check-slice scan-check-top xcheck xcheck-slice xcheck-top gray-report
.PHONY: flat-timing idle-power idle-power-slice ack-latency vt-share clock-report hold-report
.PHONY: hold-report-slice hold-report-top hold-estimate spare-report clock-cells

# Scan shift on the routed netlists
# The second run of each level breaks a copy of the netlist and must see the check fail.
scan-check: scan-check-slice scan-check-top

scan-check-slice: $(XDB_BUILD)/xdb_slice/eco.done
	$(PYTHON) tests/scan/scan_check.py xdb_slice --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/scan/xdb_slice
	$(PYTHON) tests/scan/scan_check.py xdb_slice --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/scan/xdb_slice --broken

scan-check-top: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	$(PYTHON) tests/scan/scan_check.py alvar_xdb --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/scan/alvar_xdb
	$(PYTHON) tests/scan/scan_check.py alvar_xdb --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/scan/alvar_xdb --broken

# Unknown outputs after reset on the routed netlists
# The second run of each level drives scan_out[0] from a register without reset and must see the check fail.
xcheck: xcheck-slice xcheck-top

xcheck-slice: $(XDB_BUILD)/xdb_slice/eco.done
	$(PYTHON) tests/xcheck/xcheck.py xdb_slice --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/xcheck/xdb_slice
	$(PYTHON) tests/xcheck/xcheck.py xdb_slice --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/xcheck/xdb_slice --broken

xcheck-top: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	$(PYTHON) tests/xcheck/xcheck.py alvar_xdb --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/xcheck/alvar_xdb
	$(PYTHON) tests/xcheck/xcheck.py alvar_xdb --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/xcheck/alvar_xdb --broken

# Gray pointer buses at both levels and flat
gray-report: $(XDB_BUILD)/xdb_slice/place.done $(XDB_BUILD)/alvar_xdb/place.done
	$(PYTHON) flow/reports/gray_buses.py --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/gray \
	  --router "$(PNR_EXE)" $(foreach entry,$(GRAY_SPEF),--spef $(entry))

# Flat timing of the routed top with its partitions
# The second run leaves the pointer register's output net and one pointer pin's net out of the
# partition's parasitics and must fail on them (exit code 1).
flat-timing: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	$(PYTHON) flow/reports/flat_timing.py --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/flat --timer "$(PNR_EXE)"
	$(PYTHON) flow/reports/flat_timing.py --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/flat_case --timer "$(PNR_EXE)" \
	  --only func_SS --drop-net 'u_eb_store.wr_ptr_gray[0]$$_DFFE_PP_/QN' --drop-net 'eb_wr_ptr_gray[1]'; \
	  test $$? -eq 1

# Idle power of the routed block, and of the routed partition alone as u_slice_0 of the top's RTL
idle-power: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	$(PYTHON) flow/reports/idle_power.py --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/power

idle-power-slice: $(XDB_BUILD)/xdb_slice/eco.done
	$(PYTHON) flow/reports/idle_power.py --level partition --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/power_slice

# Ack latency of the workload run on the routed block
ack-latency: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	$(PYTHON) flow/reports/block_ack_latency.py --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/latency

# Threshold mix of both routed levels
vt-share: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	$(PYTHON) flow/reports/vt_share.py --build $(REPORT_BUILD)

# Clock trees of each level and flat
# The second run delays u_slice_1's core_clk branch and must fail on a limit (exit code 1).
clock-report: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	$(PYTHON) flow/reports/clock_tree.py --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/clocks --timer "$(PNR_EXE)"
	$(PYTHON) flow/reports/clock_tree.py --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/clocks_case --timer "$(PNR_EXE)" \
	  --levels flat --corners SS --modes func --case tests/cases/clock_late_partition_pin.tcl; \
	  test $$? -eq 1

# Hold repair cells of each routed level by the endpoints that they delay
# The report reads each stage's database of the base, since the metal ECO adds no cell.
# The second run of each level cuts the kit's delay cells out of timing and must fail on the endpoints
# behind them (exit code 2).
hold-report: hold-report-slice hold-report-top

hold-report-slice: $(XDB_BUILD)/xdb_slice/eco.done
	$(PYTHON) flow/reports/hold_cells.py --level xdb_slice --build $(XDB_BUILD) --work $(CHECKS_BUILD)/holds/xdb_slice \
	  --router "$(PNR_EXE)"
	$(PYTHON) flow/reports/hold_cells.py --level xdb_slice --build $(XDB_BUILD) --work $(CHECKS_BUILD)/holds_case/xdb_slice \
	  --router "$(PNR_EXE)" --case tests/cases/hold_cells_cut.tcl; \
	  test $$? -eq 2

hold-report-top: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	$(PYTHON) flow/reports/hold_cells.py --level alvar_xdb --build $(XDB_BUILD) --work $(CHECKS_BUILD)/holds/alvar_xdb \
	  --router "$(PNR_EXE)"
	$(PYTHON) flow/reports/hold_cells.py --level alvar_xdb --build $(XDB_BUILD) --work $(CHECKS_BUILD)/holds_case/alvar_xdb \
	  --router "$(PNR_EXE)" --case tests/cases/hold_cells_cut.tcl; \
	  test $$? -eq 2

# Hold slack of the flow's wire estimates against the extracted wires, on the routed levels
# The figures set the tree stage's hold margin in each level's settings. The report judges no limit.
hold-estimate: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	$(PYTHON) flow/reports/hold_estimate.py xdb_slice --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/estimate/xdb_slice \
	  --router "$(PNR_EXE)"
	$(PYTHON) flow/reports/hold_estimate.py alvar_xdb --build $(REPORT_BUILD) --work $(CHECKS_BUILD)/estimate/alvar_xdb \
	  --router "$(PNR_EXE)"

# Spare cells of each routed level: islands, cells by type, share of the placed cells and reach
# The second run reads a layout whose only island lies far from most of its logic and must fail on the
# reach (exit code 1).
spare-report: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	$(PYTHON) flow/reports/spare_cells.py xdb_slice --def $(XDB_BUILD)/xdb_slice/results/asap7/xdb_slice/base/6_final.def \
	  --plan $(XDB_BUILD)/xdb_slice/floorplan.json --out $(CHECKS_BUILD)/spares/xdb_slice.txt
	$(PYTHON) flow/reports/spare_cells.py alvar_xdb --def $(XDB_BUILD)/alvar_xdb/results/asap7/alvar_xdb/base/6_final.def \
	  --plan $(XDB_BUILD)/alvar_xdb/floorplan.json --partition-lef $(XDB_BUILD)/xdb_slice/views/xdb_slice.lef \
	  --out $(CHECKS_BUILD)/spares/alvar_xdb.txt
	$(PYTHON) flow/reports/spare_cells.py xdb_slice --def tests/cases/spare_cells_far.def; test $$? -eq 1

# Clock cells and wire of each tree of the routed levels, by the tree's own walk from its port
clock-cells: $(XDB_BUILD)/xdb_slice/eco.done $(XDB_BUILD)/alvar_xdb/eco.done
	@mkdir -p $(CHECKS_BUILD)/clock_cells
	XDB_TREE_DB=$(REPORT_BUILD)/xdb_slice/results/asap7/xdb_slice/base/6_final.odb \
	  XDB_TREE_TABLE=$(CHECKS_BUILD)/clock_cells/xdb_slice.tsv XDB_TREE_PORTS="rx_clk core_clk ring_clk" \
	  $(PNR_EXE) -no_init -no_splash -exit flow/reports/clock_cells.tcl > $(CHECKS_BUILD)/clock_cells/xdb_slice.log 2>&1 \
	  || (tail -20 $(CHECKS_BUILD)/clock_cells/xdb_slice.log; false)
	XDB_TREE_DB=$(REPORT_BUILD)/alvar_xdb/results/asap7/alvar_xdb/base/6_final.odb \
	  XDB_TREE_TABLE=$(CHECKS_BUILD)/clock_cells/alvar_xdb.tsv XDB_TREE_PORTS="core_clk ring_clk" \
	  $(PNR_EXE) -no_init -no_splash -exit flow/reports/clock_cells.tcl > $(CHECKS_BUILD)/clock_cells/alvar_xdb.log 2>&1 \
	  || (tail -20 $(CHECKS_BUILD)/clock_cells/alvar_xdb.log; false)
	@cat $(CHECKS_BUILD)/clock_cells/xdb_slice.tsv $(CHECKS_BUILD)/clock_cells/alvar_xdb.tsv
