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

.PHONY: test clock-stops exception-proofs model model-test eb-test bench mutant-tests synth-slice place-slice cts-slice route-slice views-slice \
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

# Tests for the mutants that sign-off's draw left to the testbench
# Each mutant is a patch of rtl/ or of the bench's files, with the bench and the run that must fail on it,
# after every run of the top-level bench and of the partition's own bench has passed on the sources as they are.
# The partner_ patches are faults of the partner model, for checks that no fault of the RTL reaches first.
MUTANT_TESTS := \
  tests/cases/mutants/reading_core_reset.patch:slice:core_reset \
  tests/cases/mutants/skip_count_stop.patch:slice:counters \
  tests/cases/mutants/skip_count_wrap.patch:slice:counters \
  tests/cases/mutants/core_snapshot_every_cycle.patch:top:snapshots \
  tests/cases/mutants/slip_reset_value.patch:top:snapshots \
  tests/cases/mutants/slice_data_load.patch:slice:core_reset \
  tests/cases/mutants/fresh_echo_kept_zero.patch:top:retrain \
  tests/cases/mutants/fresh_echo_in_up.patch:top:retrain \
  tests/cases/mutants/flags_without_session_echo.patch:top:retrain \
  tests/cases/mutants/partner_fresh_only_while_fresh.patch:top:core_reset_after_up_flag \
  tests/cases/mutants/flags_without_fresh_echo.patch:top:core_reset_after_up_flag \
  tests/cases/mutants/fresh_credits_zero.patch:top:core_reset_after_up_flag \
  tests/cases/mutants/retrain_on_up_flag.patch:top:core_reset_after_up_flag \
  tests/cases/mutants/fresh_ack_kept.patch:top:core_reset_after_up_flag \
  tests/cases/mutants/fresh_replay_from_ack_base.patch:top:core_reset_after_up_flag \
  tests/cases/mutants/start_40_cycles.patch:top:core_reset_after_up_flag \
  tests/cases/mutants/partner_flags_without_fresh_echo.patch:top:core_reset_after_up_flag \
  tests/cases/mutants/partner_retrain_on_session_0_up.patch:top:core_reset_after_up_flag \
  tests/cases/capture_hold_load.patch:slice:spare_load

mutant-tests:
	SIM_THREADS=$(BENCH_SIM_THREADS) PYTHON=$(PYTHON) $(PYTHON) tests/mutant_tests/run.py --work $(XDB_BUILD)/mutant_tests \
	  $(MUTANT_TESTS)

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
	  flow/clock_gates_hold.tcl flow/clock_gates_free.tcl \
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
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_scan_fast,$(call view_corner,fast,BC) \
	  XDB_VIEW_SCAN_SDC=$(XDB_ROOT)/flow/constraints/xdb_slice_shift.sdc)
	@test -s $(SLICE)/views/xdb_slice.lef && test -s $(SLICE)/views/xdb_slice_slow.lib \
	  && test -s $(SLICE)/views/xdb_slice_typical.lib && test -s $(SLICE)/views/xdb_slice_fast.lib \
	  && grep -q "slice_scan_latency " $(SLICE)/views/xdb_slice_latency.tcl \
	  && grep -q slice_scan_latency_fast $(SLICE)/views/xdb_slice_latency.tcl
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
measurements: gray-report flat-timing clock-report clock-cells idle-power ack-latency vt-share hold-report spare-report

FORCE:

# Proofs behind timing exceptions
exception-proofs:
	$(PYTHON) tests/exceptions/scan_data_pins.py
	! $(PYTHON) tests/exceptions/scan_data_pins.py tests/cases/scan_cell_bad.lib
	! $(PYTHON) tests/exceptions/shift_inputs.py tests/cases/shift_inputs_bad.def

# Proof that the hold of the spare capture bank leaves the repaired word as in release 1.2
# It compares rtl/ with the reference, a copy of rtl/ whose hold is taken out by a patch in tests/cases,
# which is release 1.2's capture bank. It then compares copies of rtl/ whose hold condition has a fault,
# on which the repaired words must differ.
CAPTURE_PROOF := $(BUILD)/capture_proof

capture-proof:
	$(call capture_copy,reference,tests/cases/capture_hold_removed.patch)
	tests/capture_hold/run.sh $(CAPTURE_PROOF)/reference/rtl rtl $(CAPTURE_PROOF)/design pass
	$(call capture_fault,tests/cases/capture_hold_load.patch)
	$(call capture_fault,tests/faults/capture_hold_lane15.patch)

# Copy rtl/ and apply a patch to the copy
define capture_copy
	@rm -rf $(CAPTURE_PROOF)/$(1) && mkdir -p $(CAPTURE_PROOF)/$(1)
	cp -r rtl $(CAPTURE_PROOF)/$(1)/rtl
	patch --quiet --fuzz=0 -p1 -d $(CAPTURE_PROOF)/$(1) < $(2)
endef

# Run the proof on a copy of rtl/ with a fault in the hold
define capture_fault
	$(call capture_copy,$(basename $(notdir $(1))),$(1))
	tests/capture_hold/run.sh $(CAPTURE_PROOF)/reference/rtl $(CAPTURE_PROOF)/$(basename $(notdir $(1)))/rtl \
	  $(CAPTURE_PROOF)/$(basename $(notdir $(1)))/proof fail
endef

# The tree stage's stops, each shown on a tree that breaks it
# No tree of the partition's placement reached 330 ps: leaf clusters of 16 registers, or the core_clk
# root left where placement put it with clock inverters offered, gave 312 and 300 ps. The partition's
# stop is therefore lowered to 300 ps, under its own tree's 307 ps. The top drives the partitions' clock
# pins 60 ps late, past both of its stops. Each run works on a copy of the level's placement and must
# end on its stop.
clock-stops: $(SLICE)/place.done $(TOP)/place.done
	$(call clock_stop,xdb_slice,$(SLICE_SDC),XDB_CLOCK_LATEST_STOP=rx_clk:300)
	$(call clock_stop,alvar_xdb,$(TOP_SDC),XDB_PARTITION_CLOCK_OFFSET=60)

define clock_stop
	@echo "clock stop: $(1) with $(3)"
	@rm -rf $(XDB_BUILD)/$(1)/results/asap7/$(1)/stop $(XDB_BUILD)/$(1)/logs/asap7/$(1)/stop \
	  $(XDB_BUILD)/$(1)/reports/asap7/$(1)/stop
	@mkdir -p $(XDB_BUILD)/$(1)/results/asap7/$(1)/stop
	@cp $(call flow_results,$(1))/3_place.odb $(call flow_results,$(1))/3_place.sdc $(XDB_BUILD)/$(1)/results/asap7/$(1)/stop/
	@! $(call run_flow,$(1),$(2),do-4_1_cts,$(LATE_STAGES) FLOW_VARIANT=stop $(3)) > $(XDB_BUILD)/$(1)/clock_stop.log 2>&1
	@grep "clock repair: stopped" $(XDB_BUILD)/$(1)/logs/asap7/$(1)/stop/4_1_cts.log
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
test: model-test eb-test exception-proofs capture-proof bench-sim mutant-tests $(if $(METAL_PATCHES),metal-sources)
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
