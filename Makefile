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

SLICE := $(XDB_BUILD)/xdb_slice
TOP := $(XDB_BUILD)/alvar_xdb
SLICE_FILES := $(shell $(PYTHON) flow/design_files.py designs/xdb_slice.json)
TOP_FILES := $(shell $(PYTHON) flow/design_files.py design.json)
SLICE_SDC ?= $(shell $(PYTHON) flow/design_files.py designs/xdb_slice.json sdc)
TOP_SDC ?= $(shell $(PYTHON) flow/design_files.py design.json sdc)
SLICE_RESULTS := $(call flow_results,xdb_slice)
TOP_RESULTS := $(call flow_results,alvar_xdb)
LAYOUT_SCRIPTS := flow/floorplan.py flow/settings.py flow/pin_rows.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/tapcell.tcl flow/place_repair.tcl flow/place_report.tcl flow/common.mk tools/flow.mk

.PHONY: test exception-proofs model model-test eb-test bench synth-slice place-slice views-slice equivalence-slice synth-top \
  place-top early floorplan-check place-check place-check-slice place-check-top floorplan-check-slice floorplan-check-top signoff FORCE

model:
	$(MAKE) -C model

model-test:
	$(PYTHON) -m pytest -q tests/model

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

$(SLICE)/views.stamp: $(SLICE)/place.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(SLICE_RESULTS)/3_place.odb $(SLICE_SDC) flow/xdb_slice/views.tcl

$(TOP)/synth.stamp: $(SLICE)/views.done FORCE
	@$(PYTHON) flow/stamp.py $@ design.json $(TOP_FILES) $(TOP_SDC) tools/synth.tcl flow/common.mk \
	  $(SLICE)/views/xdb_slice_slow.lib "value:$(ASAP7_USE_VT)"

$(TOP)/place.stamp: $(TOP)/synth.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP)/synth/alvar_xdb.v $(TOP_SDC) flow/alvar_xdb/config.mk \
	  flow/alvar_xdb/pins.tcl flow/alvar_xdb/macros.tcl flow/alvar_xdb/pdn.tcl \
	  $(SLICE)/views/xdb_slice.lef $(SLICE)/views/xdb_slice_slow.lib $(LAYOUT_SCRIPTS)

# Partition
synth-slice: $(SLICE)/synth.done

$(SLICE)/synth.done: $(SLICE)/synth.stamp
	$(call synthesize,designs/xdb_slice.json,$(SLICE_SDC),$(SLICE)/synth,,)
	@touch $@

place-slice: $(SLICE)/place.done

$(SLICE)/place.done: $(SLICE)/place.stamp
	$(call place_level,xdb_slice,$(SLICE_SDC),)
	@touch $@

views-slice: $(SLICE)/views.done

$(SLICE)/views.done: $(SLICE)/views.stamp
	@rm -rf $(SLICE)/views && mkdir -p $(SLICE)/views
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_slow,$(call view_corner,slow,WC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_typical,$(call view_corner,typical,TC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_fast,$(call view_corner,fast,BC))
	@test -s $(SLICE)/views/xdb_slice.lef && test -s $(SLICE)/views/xdb_slice_slow.lib \
	  && test -s $(SLICE)/views/xdb_slice_typical.lib && test -s $(SLICE)/views/xdb_slice_fast.lib
	@touch $@

# One corner's libraries in each session, and constraints without driving cells
view_corner = CORNER=$(2) XDB_VIEW_CORNER=$(1) XDB_VIEW_SDC=$(abspath $(SLICE_SDC)) TIMING_VIEW=1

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

# Place a level and draw it
define place_level
	@echo "place: $(1)"
	$(PYTHON) flow/floorplan.py $(1) --netlist $(XDB_BUILD)/$(1)/synth/$(1).v --out $(XDB_BUILD)/$(1) $(3)
	@rm -rf $(XDB_BUILD)/$(1)/results $(XDB_BUILD)/$(1)/logs $(XDB_BUILD)/$(1)/reports $(XDB_BUILD)/$(1)/objects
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

# Sign-off so far
# The flow ends at placement for now, so this runs the early sign-off on both placed levels.
signoff: place-slice equivalence-slice place-top floorplan-check
	signoff run signoff/xdb_slice.toml --early $(SLICE_RESULTS)/3_place.def
	signoff run signoff/alvar_xdb.toml --early $(TOP_RESULTS)/3_place.def

FORCE:

# Proofs behind timing exceptions
exception-proofs:
	$(PYTHON) tests/exceptions/scan_data_pins.py

# Continuous integration
# The function checks need only the sources; the flow then runs both levels through placement, with
# the placed checks, the partition's equivalence proof and the early sign-off of each level.
CI_OUT = $(XDB_BUILD)/signoff
test: model-test eb-test exception-proofs
	signoff run signoff/xdb_slice.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_slice_function
	signoff run signoff/alvar_xdb.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_top_function
	$(MAKE) place-slice equivalence-slice floorplan-check-slice place-check-slice views-slice
	signoff run signoff/xdb_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(CI_OUT)/ci_slice_early
	$(MAKE) place-top floorplan-check-top place-check-top
	signoff run signoff/alvar_xdb.toml --early $(TOP_RESULTS)/3_place.def --out $(CI_OUT)/ci_top_early
	@echo "test: every check passed"
