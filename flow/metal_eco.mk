# Metal-only ECO of the partition

.PHONY: metal-sources synth-metal metal-slice views-metal metal-top-gds released equivalence-metal metal \
  metal-except metal-except-list top-unchanged signoff-metal-slice signoff-metal-top metal-trial \
  metal-trial-except-list

# Sources
# The RTL and testbench of the base stay as they are, so that make rebuilds the base layout from them.
# A change of function after sign-off is given as patches in eco/, which are applied in name order to a
# copy under the build folder and mapped together as one change onto the routed base's spares. With no
# patch in eco/ the stage has nothing to do, and the base is the released block. METAL_NAME names the
# copy, its synthesis, the plan and the flow variant, so that the trial change keeps its own files
# beside those of a real one. The copy's design descriptions name their files by paths from the
# project's root.
METAL_PATCHES ?= $(sort $(wildcard eco/*.patch))
METAL_NAME ?= metal
METAL_SLICE_CONFIG ?= signoff/xdb_slice_metal.toml
METAL_IMAGE ?= doc/images/xdb_slice_metal.png
METAL_DIR := $(BUILD)/$(METAL_NAME)
METAL_SYNTH := $(SLICE)/$(METAL_NAME)_synth
METAL_PLAN := $(SLICE)/$(METAL_NAME)_plan
METAL_RESULTS := $(XDB_BUILD)/xdb_slice/results/asap7/xdb_slice/$(METAL_NAME)
METAL_REPORTS := $(XDB_BUILD)/xdb_slice/reports/asap7/xdb_slice/$(METAL_NAME)
METAL_VIEWS := $(SLICE)/views_$(METAL_NAME)
METAL_SCRIPTS := flow/metal_eco.py flow/eco_logic.py flow/metal_eco.tcl tools/patch_synth.tcl tools/eco.mk
METAL_SKIPPED := metal eco: no patch in eco/, so the stage is skipped and the base layouts are the released block

# The released RTL and its design descriptions: the patched copy while eco/ holds a patch, else the base's own
RELEASED_RTL = $(if $(METAL_PATCHES),$(METAL_DIR)/src/rtl,rtl)
RELEASED_DESIGN = $(if $(METAL_PATCHES),$(METAL_DIR)/design.json,design.json)

$(XDB_BUILD)/$(METAL_NAME)_sources.stamp: FORCE
	@mkdir -p $(XDB_BUILD)
	@$(PYTHON) flow/stamp.py $@ $(METAL_PATCHES) flow/metal_sources.py design.json designs/xdb_slice.json \
	  $(wildcard rtl/*.sv) $(wildcard tb/*.sv)

ifeq ($(strip $(METAL_PATCHES)),)
metal-sources:
	@echo "metal sources: no patch in eco/, so the released sources are rtl/ and tb/"
else
metal-sources: $(XDB_BUILD)/$(METAL_NAME)_sources.done
endif

$(XDB_BUILD)/$(METAL_NAME)_sources.done: $(XDB_BUILD)/$(METAL_NAME)_sources.stamp
	$(PYTHON) flow/metal_sources.py --out $(METAL_DIR) --patches $(METAL_PATCHES) \
	  --designs design.json designs/xdb_slice.json
	@touch $@

# Synthesis of the new RTL
# Its netlist is the new function that the ECO must reach, and sign-off's equivalence reference. It is
# built like the base's synthesis wherever the RTL is the same.
# The receive syndrome is taken from the base's gates, between the deskewed word registers and the
# elastic buffer entries. Synthesis pairs its parity network by the times that it estimates over the
# whole partition, so an edit anywhere pairs it anew, and the equivalence check can't prove two
# pairings equal. Only this synthesis holds gates of an earlier one; the base's own never does.
METAL_HELD := $(SLICE)/metal_held/xdb_rx_syndrome.v

$(SLICE)/metal_held.stamp: $(SLICE)/synth.done FORCE
	@$(PYTHON) flow/stamp.py $@ flow/held_logic.py flow/eco_logic.py $(SLICE)/synth/xdb_slice.v

$(SLICE)/metal_held.done: $(SLICE)/metal_held.stamp
	@mkdir -p $(dir $(METAL_HELD))
	$(PYTHON) flow/held_logic.py --netlist $(SLICE)/synth/xdb_slice.v --module xdb_rx_syndrome \
	  --input 'slice=u_deskew.g_pair[*].u_deskewed.q' --output 'entry=u_eb_store.g_entry[0].stored' --out $(METAL_HELD)
	@touch $@

$(METAL_SYNTH).stamp: $(XDB_BUILD)/$(METAL_NAME)_sources.done $(SLICE)/synth.done $(SLICE)/metal_held.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(METAL_DIR)/designs/xdb_slice.json $(wildcard $(METAL_DIR)/src/rtl/*.sv) $(SLICE_SDC) \
	  tools/synth.tcl flow/common.mk $(SLICE)/synth/choices.txt $(METAL_HELD) "value:$(ASAP7_USE_VT)"

synth-metal: $(METAL_SYNTH).done

$(METAL_SYNTH).done: $(METAL_SYNTH).stamp
	$(call synthesize,$(METAL_DIR)/designs/xdb_slice.json,$(SLICE_SDC),$(METAL_SYNTH),,,$(SLICE)/synth/choices.txt,$(METAL_HELD))
	@touch $@

# The ECO on the routed base
# The plan compares the base's routed netlist with the new RTL's, patches the registers whose next
# state differs and the clock gates whose enable differs, and puts the patch on the base's spare cells.
# It also writes the base's synthesized netlist with the same patch and checks it against the new one.
# The layout script then rewires those spares and the moved pins and routes the touched nets again.
# Its own check stops on any cell that was added, removed, resized or moved. The base's files stay
# where they are, since the frozen comparison starts from them.
$(SLICE)/$(METAL_NAME).stamp: $(SLICE)/eco.done $(METAL_SYNTH).done FORCE
	@$(PYTHON) flow/stamp.py $@ $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.v $(METAL_SYNTH)/xdb_slice.v \
	  $(SLICE_SDC) flow/xdb_slice/config.mk $(METAL_SCRIPTS) flow/metal_image.py

ifeq ($(strip $(METAL_PATCHES)),)
metal-slice:
	@echo "$(METAL_SKIPPED)"
else
metal-slice: $(SLICE)/$(METAL_NAME).done
endif

$(SLICE)/$(METAL_NAME).done: $(SLICE)/$(METAL_NAME).stamp
	@echo "metal eco: xdb_slice, $(words $(METAL_PATCHES)) patches as one change ($(METAL_NAME))"
	@date +%s > $(SLICE)/$(METAL_NAME).start
	@rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_PLAN)
	$(PYTHON) flow/metal_eco.py --base $(SLICE_RESULTS)/6_final.v --base-def $(SLICE_RESULTS)/6_final.def \
	  --new $(METAL_SYNTH)/xdb_slice.v --synthesize "$(PATCH_SYNTH)" --out $(METAL_PLAN) \
	  --synth $(SLICE)/synth/xdb_slice.v
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/metal_eco.tcl,metal_eco,$(LATE_STAGES) FLOW_VARIANT=$(METAL_NAME) \
	  XDB_SDC=$(abspath $(SLICE_SDC)) XDB_METAL_SOURCE=$(SLICE_RESULTS)/6_final.odb \
	  XDB_METAL_PLAN=$(METAL_PLAN)/edits.tcl)
	@test -s $(METAL_RESULTS)/6_1_fill.odb && test -s $(METAL_REPORTS)/metal_summary.txt \
	  && test -s $(METAL_PLAN)/patched_synth.v
	$(call run_flow,xdb_slice,$(SLICE_SDC),do-6_report do-gds,$(LATE_STAGES) FLOW_VARIANT=$(METAL_NAME))
	@cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	@for kind in odb def v spef gds; do test -s $(METAL_RESULTS)/6_final.$$kind || exit 1; done
	@echo "plan and layout: $$(( $$(date +%s) - $$(cat $(SLICE)/$(METAL_NAME).start) )) s" >> $(METAL_REPORTS)/metal_summary.txt
	@cat $(METAL_REPORTS)/metal_summary.txt
	$(PYTHON) flow/metal_image.py --def $(METAL_RESULTS)/6_final.def --plan $(METAL_PLAN)/plan.json \
	  --settings flow/xdb_slice/config.mk --out $(METAL_IMAGE)
	@touch $@

# Partition views of the changed layout, one corner in each session
# The top was built with the base's views, which stay in place; its sign-off reads these.
views-metal: $(SLICE)/views_$(METAL_NAME).done

$(SLICE)/views_$(METAL_NAME).done: $(SLICE)/$(METAL_NAME).done
	@rm -rf $(METAL_VIEWS) && mkdir -p $(METAL_VIEWS)
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_$(METAL_NAME)_slow,$(call metal_view_corner,slow,WC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_$(METAL_NAME)_typical,$(call metal_view_corner,typical,TC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_$(METAL_NAME)_fast,$(call metal_view_corner,fast,BC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_$(METAL_NAME)_scan,$(call metal_view_corner,slow,WC) \
	  XDB_VIEW_SCAN_SDC=$(XDB_ROOT)/flow/constraints/xdb_slice_shift.sdc)
	@test -s $(METAL_VIEWS)/xdb_slice.lef && test -s $(METAL_VIEWS)/xdb_slice_slow.lib \
	  && test -s $(METAL_VIEWS)/xdb_slice_typical.lib && test -s $(METAL_VIEWS)/xdb_slice_fast.lib \
	  && grep -q slice_scan_latency $(METAL_VIEWS)/xdb_slice_latency.tcl
	@touch $@

metal_view_corner = CORNER=$(2) XDB_VIEW_CORNER=$(1) XDB_VIEW_SDC=$(abspath $(SLICE_SDC)) TIMING_VIEW=1 \
  XDB_VIEW_STAGE=6_final FLOW_VARIANT=$(METAL_NAME) XDB_VIEWS_DIR=$(METAL_VIEWS)

# The top's GDS with the changed partition
# The top's database stays as it is. Its final files are copied into a folder of their own, and the GDS
# is merged again there with the partition's new GDS.
TOP_METAL_RESULTS := $(TOP)/results/asap7/alvar_xdb/$(METAL_NAME)

metal-top-gds: $(TOP)/$(METAL_NAME)_gds.done

$(TOP)/$(METAL_NAME)_gds.done: $(SLICE)/$(METAL_NAME).done $(TOP)/eco.done
	@rm -rf $(TOP_METAL_RESULTS) && mkdir -p $(TOP_METAL_RESULTS) $(TOP)/logs/asap7/alvar_xdb/$(METAL_NAME) \
	  $(TOP)/reports/asap7/alvar_xdb/$(METAL_NAME)
	@for kind in odb def v spef sdc; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_METAL_RESULTS)/ || exit 1; done
	$(call run_flow,alvar_xdb,$(TOP_SDC),do-gds,FLOW_VARIANT=$(METAL_NAME) ADDITIONAL_GDS=$(METAL_RESULTS)/6_final.gds)
	@test -s $(TOP_METAL_RESULTS)/6_final.gds
	@touch $@

# The released block as the project's reports read it
# A folder of links: the partition's final files and views are the ECO's, everything else the base's.
released: $(XDB_BUILD)/released.done

$(XDB_BUILD)/released.done: $(SLICE)/views_$(METAL_NAME).done $(TOP)/$(METAL_NAME)_gds.done
	@rm -rf $(XDB_BUILD)/released && mkdir -p $(XDB_BUILD)/released/xdb_slice/results/asap7/xdb_slice
	@for entry in $(SLICE)/*; do \
	  case $$(basename $$entry) in results|views) ;; *) ln -s $$entry $(XDB_BUILD)/released/xdb_slice/ ;; esac; \
	done
	@ln -s $(METAL_RESULTS) $(XDB_BUILD)/released/xdb_slice/results/asap7/xdb_slice/base
	@ln -s $(METAL_VIEWS) $(XDB_BUILD)/released/xdb_slice/views
	@mkdir -p $(XDB_BUILD)/released/alvar_xdb/results/asap7/alvar_xdb
	@for entry in $(TOP)/*; do \
	  case $$(basename $$entry) in results) ;; *) ln -s $$entry $(XDB_BUILD)/released/alvar_xdb/ ;; esac; \
	done
	@ln -s $(TOP_METAL_RESULTS) $(XDB_BUILD)/released/alvar_xdb/results/asap7/alvar_xdb/base
	@echo "released: $(XDB_BUILD)/released holds the partition after the metal ECO and the top"
	@touch $@

# Prove the changed partition equal to the new RTL
equivalence-metal: $(SLICE)/$(METAL_NAME).done
	$(call prove_partition,$(SLICE)/equivalence_$(METAL_NAME),$(shell $(PYTHON) flow/design_files.py $(METAL_DIR)/designs/xdb_slice.json),\
	  FLOW_VARIANT=$(METAL_NAME) XDB_EQUIV_DB=$(METAL_RESULTS)/6_final.odb,$(METAL_SYNTH)/stages)

# The whole stage, or one line where eco/ holds no patch
# A released folder left by an earlier change is removed then, so that the reports read the base.
ifeq ($(strip $(METAL_PATCHES)),)
metal:
	@rm -rf $(XDB_BUILD)/released $(XDB_BUILD)/released.done
	@echo "$(METAL_SKIPPED)"
else
metal: metal-slice views-metal metal-top-gds released
endif

# Frozen exceptions of the partition's sign-off
# They must name exactly the spares that the ECO uses and the cells whose pins it moves, and the same
# list short of one name must fail. metal-except-list writes the list from the plan of the last ECO.
metal-except: $(SLICE)/$(METAL_NAME).done
	$(PYTHON) flow/metal_except.py --config $(METAL_SLICE_CONFIG) --plan $(METAL_PLAN)/plan.json
	! $(PYTHON) flow/metal_except.py --config $(METAL_SLICE_CONFIG) --plan $(METAL_PLAN)/plan.json --short

metal-except-list: $(SLICE)/$(METAL_NAME).done
	$(PYTHON) flow/metal_except.py --config $(METAL_SLICE_CONFIG) --plan $(METAL_PLAN)/plan.json --write

# Sign-off of both levels after the ECO
# The runs keep the folders of the levels' own sign-off, which the hand-off reads.
signoff-metal-slice: metal
	$(MAKE) metal-except
	$(MAKE) equivalence-metal
	$(MAKE) REPORT_BUILD=$(XDB_BUILD)/released scan-check-slice xcheck-slice
	signoff run $(METAL_SLICE_CONFIG) -j $(NUM_CORES) --out $(XDB_BUILD)/signoff/xdb_slice $(SIGNOFF_ARGS)

# Sign-off refuses a frozen start that is the final layout itself, so the top's placement, base layers
# and pins are compared here: the released stream's own top cell must hold the base's shapes and
# instances, and a copy with one partition moved must fail.
top-unchanged: $(TOP)/$(METAL_NAME)_gds.done
	$(PYTHON) flow/top_unchanged.py --base $(TOP_RESULTS)/6_final.gds --released $(TOP_METAL_RESULTS)/6_final.gds
	! $(PYTHON) flow/top_unchanged.py --base $(TOP_RESULTS)/6_final.gds --released $(TOP_METAL_RESULTS)/6_final.gds \
	  --move xdb_slice

signoff-metal-top: metal
	$(MAKE) top-unchanged
	$(PYTHON) tests/exceptions/shift_inputs.py $(METAL_RESULTS)/6_final.def
	$(MAKE) REPORT_BUILD=$(XDB_BUILD)/released scan-check-top xcheck-top
	signoff run signoff/alvar_xdb_metal.toml -j $(NUM_CORES) --out $(XDB_BUILD)/signoff/alvar_xdb $(SIGNOFF_ARGS)

# Trial change
# A one-gate change of tests/cases takes the place of eco/'s patches and runs through the stage onto the
# routed base, with files of its own. The partition is then signed off with its base layout under
# [frozen], from a copy of the ECO's configuration whose exceptions name the trial's spares and moved
# pins. The change is no function of the block and is never released. The exceptions follow the base
# layout, so after a new base run metal-trial-except-list and then metal-trial.
METAL_TRIAL = METAL_NAME=metal_trial METAL_PATCHES=tests/cases/metal_trial.patch \
  METAL_SLICE_CONFIG=tests/cases/xdb_slice_metal_trial.toml METAL_IMAGE=$(SLICE)/metal_trial.png

metal-trial:
	$(MAKE) $(METAL_TRIAL) metal-slice
	$(MAKE) $(METAL_TRIAL) metal-except
	$(MAKE) $(METAL_TRIAL) equivalence-metal
	signoff run tests/cases/xdb_slice_metal_trial.toml -j $(NUM_CORES) --out $(XDB_BUILD)/signoff/xdb_slice_metal_trial \
	  $(SIGNOFF_ARGS)

metal-trial-except-list:
	$(MAKE) $(METAL_TRIAL) metal-except-list
