# Alvar-XDB build

BUILD ?= build
NUM_CORES ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME NUM_CORES

export XDB_ROOT := $(CURDIR)
export XDB_BUILD := $(abspath $(BUILD))
include flow/common.mk
include tools/flow.mk
include flow/checks.mk
include tools/bench.mk
include flow/handoff.mk

SLICE := $(XDB_BUILD)/xdb_slice
TOP := $(XDB_BUILD)/alvar_xdb
SLICE_FILES := $(shell $(PYTHON) flow/design_files.py designs/xdb_slice.json)
TOP_FILES := $(shell $(PYTHON) flow/design_files.py design.json)
SLICE_SDC ?= $(shell $(PYTHON) flow/design_files.py designs/xdb_slice.json sdc)
TOP_SDC ?= $(shell $(PYTHON) flow/design_files.py design.json sdc)
SLICE_RESULTS := $(call flow_results,xdb_slice)
TOP_RESULTS := $(call flow_results,alvar_xdb)
LAYOUT_SCRIPTS := flow/floorplan.py flow/settings.py flow/pin_rows.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/tapcell.tcl flow/spare_cells.tcl flow/place_repair.tcl flow/place_report.tcl flow/common.mk \
  tools/flow.mk
CLOCK_SCRIPTS := flow/clock_prepare.tcl flow/clock_repair.tcl flow/early_clock.tcl flow/register_vt.tcl flow/shift_hold.tcl \
  flow/partition_branch.tcl flow/scan_order.tcl flow/hold_repair.tcl
ROUTE_SCRIPTS := flow/route_check.tcl flow/image.tcl

# The partition's views come from its routed layout once that exists, and from its placement before
SLICE_VIEW_STAGE = $(if $(wildcard $(SLICE)/route.done),6_final,3_place)

# Timing ECO of each routed level
include flow/eco.mk

# Metal-only ECO of the routed partition
include flow/metal_eco.mk

.PHONY: test exception-proofs model model-test eb-test bench synth-slice place-slice cts-slice route-slice views-slice \
  equivalence-slice synth-top place-top cts-top route-top gds early floorplan-check place-check place-check-slice \
  place-check-top floorplan-check-slice floorplan-check-top signoff signoff-slice signoff-top shift-input-proof measurements \
  capture-proof FORCE

model:
	$(MAKE) -C model

# The package's functions are compared from the released RTL, the metal ECO's patched copy while eco/
# holds a patch
model-test: $(if $(METAL_PATCHES),metal-sources)
	XDB_PACKAGE=$(RELEASED_RTL)/xdb_pkg.sv $(PYTHON) -m pytest -q tests/model

eb-test:
	SIMULATOR="$(SIMULATOR)" tests/eb/run.sh

# Check the design and bench
bench:
	signoff run signoff/xdb_slice.toml --only design,bench
	signoff run signoff/alvar_xdb.toml --only design,bench

# Input stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when one of them changes, so a
# stage is redone for new content and never for a new date.
$(SLICE)/synth.stamp: FORCE
	@$(PYTHON) flow/stamp.py $@ designs/xdb_slice.json $(SLICE_FILES) $(SLICE_SDC) tools/synth.tcl \
	  flow/common.mk "value:$(ASAP7_USE_VT)"

$(SLICE)/place.stamp: $(SLICE)/synth.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(SLICE)/synth/xdb_slice.v $(SLICE_SDC) flow/xdb_slice/config.mk \
	  flow/xdb_slice/pins.tcl flow/xdb_slice/pdn.tcl $(LAYOUT_SCRIPTS)

$(SLICE)/cts.stamp: $(SLICE)/place.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(SLICE_RESULTS)/3_place.odb $(SLICE_SDC) flow/constraints/xdb_slice_shift.sdc \
	  flow/xdb_slice/config.mk $(CLOCK_SCRIPTS)

$(SLICE)/route.stamp: $(SLICE)/cts.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc $(SLICE_SDC) flow/xdb_slice/config.mk \
	  $(ROUTE_SCRIPTS)

$(SLICE)/views.stamp: $(SLICE)/place.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb $(SLICE_SDC) flow/xdb_slice/views.tcl \
	  flow/constraints/xdb_slice_shift.sdc

$(TOP)/synth.stamp: $(SLICE)/views.done FORCE
	@$(PYTHON) flow/stamp.py $@ design.json $(TOP_FILES) $(TOP_SDC) tools/synth.tcl flow/common.mk \
	  $(SLICE)/views/xdb_slice_slow.lib $(SLICE)/views/xdb_slice_latency.tcl "value:$(ASAP7_USE_VT)"

$(TOP)/place.stamp: $(TOP)/synth.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP)/synth/alvar_xdb.v $(TOP_SDC) flow/alvar_xdb/config.mk \
	  flow/alvar_xdb/pins.tcl flow/alvar_xdb/macros.tcl flow/alvar_xdb/pdn.tcl \
	  $(SLICE)/views/xdb_slice.lef $(SLICE)/views/xdb_slice_slow.lib $(SLICE)/views/xdb_slice_latency.tcl \
	  $(LAYOUT_SCRIPTS)

$(TOP)/cts.stamp: $(TOP)/place.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_RESULTS)/3_place.odb $(TOP_SDC) flow/constraints/alvar_xdb_shift.sdc \
	  flow/alvar_xdb/config.mk $(CLOCK_SCRIPTS) \
	  $(SLICE)/views/xdb_slice_slow.lib $(SLICE)/views/xdb_slice_fast.lib $(SLICE)/views/xdb_slice_latency.tcl

$(TOP)/route.stamp: $(TOP)/cts.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_SDC) flow/alvar_xdb/config.mk \
	  $(ROUTE_SCRIPTS) $(SLICE_RESULTS)/6_final.gds

# Partition
synth-slice: $(SLICE)/synth.done

$(SLICE)/synth.done: $(SLICE)/synth.stamp
	$(call synthesize,designs/xdb_slice.json,$(SLICE_SDC),$(SLICE)/synth,,)
	@touch $@

place-slice: $(SLICE)/place.done

$(SLICE)/place.done: $(SLICE)/place.stamp
	$(call place_level,xdb_slice,$(SLICE_SDC),)
	@touch $@

cts-slice: $(SLICE)/cts.done

$(SLICE)/cts.done: $(SLICE)/cts.stamp
	$(call run_flow,xdb_slice,$(SLICE_SDC),do-cts,$(LATE_STAGES))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/shift_hold.tcl,4_2_shift_hold,$(LATE_STAGES))
	@grep -q "^shift:" $(SLICE)/reports/asap7/xdb_slice/base/clock_summary.txt
	@touch $@

route-slice: $(SLICE)/route.done

$(SLICE)/route.done: $(SLICE)/route.stamp
	$(call route_level,xdb_slice,$(SLICE_SDC))
	@touch $@

views-slice: $(SLICE)/views.done

$(SLICE)/views.done: $(SLICE)/views.stamp
	@rm -rf $(SLICE)/views && mkdir -p $(SLICE)/views
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_slow,$(call view_corner,slow,WC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_typical,$(call view_corner,typical,TC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_fast,$(call view_corner,fast,BC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_scan,$(call view_corner,slow,WC) \
	  XDB_VIEW_SCAN_SDC=$(XDB_ROOT)/flow/constraints/xdb_slice_shift.sdc)
	@test -s $(SLICE)/views/xdb_slice.lef && test -s $(SLICE)/views/xdb_slice_slow.lib \
	  && test -s $(SLICE)/views/xdb_slice_typical.lib && test -s $(SLICE)/views/xdb_slice_fast.lib \
	  && grep -q slice_scan_latency $(SLICE)/views/xdb_slice_latency.tcl
	@touch $@

# One corner's libraries in each session, and constraints without driving cells
view_corner = CORNER=$(2) XDB_VIEW_CORNER=$(1) XDB_VIEW_SDC=$(abspath $(SLICE_SDC)) TIMING_VIEW=1 \
  XDB_VIEW_STAGE=$(SLICE_VIEW_STAGE)

equivalence-slice: $(SLICE)/place.done
	$(call prove_partition,$(SLICE)/equivalence,$(SLICE_FILES))

# Top
synth-top: $(TOP)/synth.done

$(TOP)/synth.done: $(TOP)/synth.stamp
	$(call synthesize,design.json,$(TOP_SDC),$(TOP)/synth,$(SLICE)/views/xdb_slice_slow.lib $(SRAM_LIB),xdb_slice)
	@touch $@

place-top: $(TOP)/place.done

TOP_DETAIL = XDB_DETAIL_IMAGE=$(XDB_ROOT)/doc/images/alvar_xdb_placed_west.png

$(TOP)/place.done: $(TOP)/place.stamp
	$(call place_level,alvar_xdb,$(TOP_SDC),--partition-lef $(SLICE)/views/xdb_slice.lef,$(TOP_DETAIL))
	@touch $@

cts-top: $(TOP)/cts.done

$(TOP)/cts.done: $(TOP)/cts.stamp
	$(call run_flow,alvar_xdb,$(TOP_SDC),do-cts,$(LATE_STAGES))
	$(call run_script,alvar_xdb,$(XDB_ROOT)/flow/shift_hold.tcl,4_2_shift_hold,$(LATE_STAGES))
	@grep -q "^shift:" $(TOP)/reports/asap7/alvar_xdb/base/clock_summary.txt
	@touch $@

route-top: $(TOP)/route.done

$(TOP)/route.done: $(TOP)/route.stamp
	$(call route_level,alvar_xdb,$(TOP_SDC),XDB_DETAIL_IMAGE=$(XDB_ROOT)/doc/images/alvar_xdb_routed_west.png \
	  XDB_DETAIL_HIDDEN=Nets/Signal)
	@touch $@

# Both levels to GDS, the partition first
# The top is built on the routed partition's views, so its synthesis waits for them. Each routed level
# goes through its timing ECO before anything reads its final files.
gds:
	$(MAKE) route-slice
	$(MAKE) eco-slice
	$(MAKE) views-slice
	$(MAKE) route-top
	$(MAKE) eco-top

# Stages after placement are repaired at both corners
LATE_STAGES = CORNERS="$(XDB_CORNERS)"

# Route a level, stream its GDS and draw it
# Arguments: level, constraints, further variables for the picture. The run stops after global routing
# when the level's limits on overflow and setup slack are passed.
define route_level
	@echo "route: $(1)"
	$(call run_flow,$(1),$(2),do-5_1_grt,$(LATE_STAGES) XDB_STAGE=route)
	$(call run_flow,$(1),$(2),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,$(LATE_STAGES))
	@test -s $(call flow_results,$(1))/6_final.def && test -s $(call flow_results,$(1))/6_final.gds
	QT_QPA_PLATFORM=offscreen XDB_DEF=$(call flow_results,$(1))/6_final.def \
	  XDB_IMAGE=$(XDB_ROOT)/doc/images/$(1)_routed.png XDB_LEFS="$(XDB_IMAGE_LEFS)" $(3) \
	  openroad -exit -no_splash -no_init flow/image.tcl > $(XDB_BUILD)/$(1)/image_routed.log 2>&1 \
	  || (tail -20 $(XDB_BUILD)/$(1)/image_routed.log; false)
endef

# Place a level and draw it
define place_level
	@echo "place: $(1)"
	$(PYTHON) flow/floorplan.py $(1) --netlist $(XDB_BUILD)/$(1)/synth/$(1).v --out $(XDB_BUILD)/$(1) $(3)
	@rm -rf $(XDB_BUILD)/$(1)/results $(XDB_BUILD)/$(1)/logs $(XDB_BUILD)/$(1)/reports $(XDB_BUILD)/$(1)/objects \
	  $(XDB_BUILD)/$(1)/cts.done $(XDB_BUILD)/$(1)/route.done
	@mkdir -p $(call flow_results,$(1))
	@cp $(XDB_BUILD)/$(1)/synth/$(1).v $(call flow_results,$(1))/1_2_yosys.v
	@cp $(XDB_BUILD)/$(1)/synth/$(1).sdc $(call flow_results,$(1))/1_2_yosys.sdc
	$(call run_flow,$(1),$(2),place)
	@test -s $(call flow_results,$(1))/3_place.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen XDB_DEF=$(call flow_results,$(1))/3_place.def \
	  XDB_IMAGE=$(XDB_ROOT)/doc/images/$(1)_placed.png XDB_LEFS="$(XDB_IMAGE_LEFS)" $(4) \
	  openroad -exit -no_splash -no_init flow/image.tcl > $(XDB_BUILD)/$(1)/image.log 2>&1 \
	  || (tail -20 $(XDB_BUILD)/$(1)/image.log; false)
endef
XDB_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(wildcard $(SLICE)/views/xdb_slice.lef)

# Check the placed levels: constraints that match nothing, unconstrained endpoints, supplies, macros
place-check: place-check-slice place-check-top

place-check-slice: $(SLICE)/place.done
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/place_checks.tcl,place_checks_func,\
	  XDB_CHECK_SDC=$(XDB_ROOT)/flow/constraints/xdb_slice_func.sdc XDB_CHECK_MODE=func)
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/place_checks.tcl,place_checks_shift,\
	  XDB_CHECK_SDC=$(XDB_ROOT)/flow/constraints/xdb_slice_shift.sdc XDB_CHECK_MODE=shift)

place-check-top: $(TOP)/place.done
	$(call run_script,alvar_xdb,$(XDB_ROOT)/flow/place_checks.tcl,place_checks_func,\
	  XDB_CHECK_SDC=$(XDB_ROOT)/flow/constraints/alvar_xdb_func.sdc XDB_CHECK_MODE=func)
	$(call run_script,alvar_xdb,$(XDB_ROOT)/flow/place_checks.tcl,place_checks_shift,\
	  XDB_CHECK_SDC=$(XDB_ROOT)/flow/constraints/alvar_xdb_shift.sdc XDB_CHECK_MODE=shift)

# Check floorplan and scan targets
floorplan-check: floorplan-check-slice floorplan-check-top

floorplan-check-slice:
	$(PYTHON) flow/check_floorplan.py xdb_slice --def $(SLICE_RESULTS)/3_place.def --plan $(SLICE)/floorplan.json

floorplan-check-top:
	$(PYTHON) flow/check_floorplan.py alvar_xdb --def $(TOP_RESULTS)/3_place.def --plan $(TOP)/floorplan.json \
	  --partition-lef $(SLICE)/views/xdb_slice.lef

# Check constraints and taps early
# The partition is judged on its placed layout, and the top on its synthesized netlist.
early: place-slice synth-top
	signoff run signoff/xdb_slice.toml --early $(SLICE_RESULTS)/3_place.def
	signoff run signoff/alvar_xdb.toml --early $(TOP)/synth/alvar_xdb.v

# Sign-off of both levels, the partition first
# The base layouts are built and the metal ECO applied to the partition, then each level is signed off
# as released, with the project's placement, scan and reset checks, and the project's measurements run
# on the released block. While eco/ holds no patch the ECO says so and the base levels are the released
# block. Each sign-off run keeps its own folder under build/signoff, and the project's checks keep
# theirs under build/checks. SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv.
signoff: gds
	$(MAKE) metal
ifeq ($(strip $(METAL_PATCHES)),)
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) -k REPORT_BUILD=$(XDB_BUILD) measurements
else
	$(MAKE) signoff-metal-slice
	$(MAKE) signoff-metal-top
	$(MAKE) -k measurements
endif

# Sign-off of the base layouts before the metal ECO, with the measurements on them
signoff-base: gds
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) -k REPORT_BUILD=$(XDB_BUILD) measurements

signoff-slice:
	$(MAKE) equivalence-slice floorplan-check-slice place-check-slice
	$(MAKE) REPORT_BUILD=$(XDB_BUILD) scan-check-slice xcheck-slice
	signoff run signoff/xdb_slice.toml -j $(NUM_CORES) --out $(XDB_BUILD)/signoff/xdb_slice $(SIGNOFF_ARGS)

signoff-top:
	$(MAKE) shift-input-proof floorplan-check-top place-check-top
	$(MAKE) REPORT_BUILD=$(XDB_BUILD) scan-check-top xcheck-top
	signoff run signoff/alvar_xdb.toml -j $(NUM_CORES) --out $(XDB_BUILD)/signoff/alvar_xdb $(SIGNOFF_ARGS)

# The project's own measurements of the routed block, each of which fails on a miss
measurements: gray-report flat-timing clock-report idle-power ack-latency vt-share hold-report spare-report

FORCE:

# Proofs behind timing exceptions
exception-proofs:
	$(PYTHON) tests/exceptions/scan_data_pins.py
	! $(PYTHON) tests/exceptions/scan_data_pins.py tests/cases/scan_cell_bad.lib
	! $(PYTHON) tests/exceptions/shift_inputs.py tests/cases/shift_inputs_bad.def

# Proof that the hold of the spare capture bank leaves the repaired word as in release 1.2
# It compares release 1.2 with release 1.3, then with copies of release 1.3 whose hold condition has a
# fault from tests/cases, on which the repaired words must differ.
CAPTURE_PROOF := $(BUILD)/capture_proof

capture-proof: metal-sources
	tests/capture_hold/run.sh $(METAL1_DIR)/src/rtl $(METAL_DIR)/src/rtl $(CAPTURE_PROOF)/release pass
	$(call capture_fault,tests/cases/capture_hold_load.patch)
	$(call capture_fault,tests/faults/capture_hold_lane15.patch)

# Build release 1.3 with a fault applied to a copy of its patch, and run the proof on it
define capture_fault
	@rm -rf $(CAPTURE_PROOF)/$(basename $(notdir $(1))) && mkdir -p $(CAPTURE_PROOF)/$(basename $(notdir $(1)))
	patch --quiet --fuzz=0 -o - eco/capture_hold.patch $(1) > $(CAPTURE_PROOF)/$(basename $(notdir $(1)))/capture_hold.patch
	$(PYTHON) flow/metal_sources.py --out $(CAPTURE_PROOF)/$(basename $(notdir $(1)))/sources \
	  --patches eco/rtl.patch $(CAPTURE_PROOF)/$(basename $(notdir $(1)))/capture_hold.patch --designs designs/xdb_slice.json
	tests/capture_hold/run.sh $(METAL1_DIR)/src/rtl $(CAPTURE_PROOF)/$(basename $(notdir $(1)))/sources/src/rtl \
	  $(CAPTURE_PROOF)/$(basename $(notdir $(1)))/proof fail
endef

# The PHY receive inputs of the top's shift mode, proved on the partition's latest layout
shift-input-proof: $(SLICE)/place.done
	$(PYTHON) tests/exceptions/shift_inputs.py $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).def

# Continuous integration
# The function checks need only the sources. The released RTL and bench get the design and bench
# checks with coverage and mutants, and the partition's also the project's faults. While eco/ holds no
# patch they are the base's own. Otherwise the base's get the design and bench checks and the faults,
# and the metal ECO's patched copy gets all of them. The flow then runs both levels
# through placement, with the placed checks, the partition's equivalence proof and the early sign-off
# of each level.
CI_OUT = $(XDB_BUILD)/signoff
test: model-test eb-test exception-proofs capture-proof bench-sim $(if $(METAL_PATCHES),metal-sources)
ifeq ($(strip $(METAL_PATCHES)),)
	signoff run signoff/xdb_slice.toml --only lock,design,bench,coverage,mutants,faults --out $(CI_OUT)/ci_slice_function
	signoff run signoff/alvar_xdb.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_top_function
else
	signoff run signoff/xdb_slice.toml --only lock,design,bench,faults --out $(CI_OUT)/ci_slice_base
	signoff run signoff/alvar_xdb.toml --only lock,design,bench --out $(CI_OUT)/ci_top_base
	signoff run signoff/xdb_slice_metal.toml --only lock,design,bench,coverage,mutants,faults --out $(CI_OUT)/ci_slice_function
	signoff run signoff/alvar_xdb_metal.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_top_function
endif
	$(MAKE) place-slice shift-input-proof equivalence-slice floorplan-check-slice place-check-slice views-slice
	signoff run signoff/xdb_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(CI_OUT)/ci_slice_early
	$(MAKE) place-top floorplan-check-top place-check-top
	signoff run signoff/alvar_xdb.toml --early $(TOP_RESULTS)/3_place.def --out $(CI_OUT)/ci_top_early
	@echo "test: every check passed"
