# Metal-only ECO of the partition

.PHONY: metal-sources synth-metal synth-metal2 metal-slice metal2-slice views-metal metal-top-gds released \
  equivalence-metal metal metal-except top-unchanged signoff-metal-slice signoff-metal-top

# Sources
# The frozen RTL and testbench stay as they are, so that make rebuilds the base layout from them. Each
# change of function after sign-off is a patch in eco/, applied in order to a copy under the build
# folder. build/metal holds the released RTL with every change, and build/metal1 the first change
# alone, which the first ECO must reach. The copies' design descriptions name their files by paths
# from the project's root.
METAL_PATCHES := eco/rtl.patch eco/capture_hold.patch eco/bench.patch
METAL_DIR := $(BUILD)/metal
METAL1_PATCHES := eco/rtl.patch eco/bench.patch
METAL1_DIR := $(BUILD)/metal1
METAL_RESULTS := $(XDB_BUILD)/xdb_slice/results/asap7/xdb_slice/metal
METAL_REPORTS := $(XDB_BUILD)/xdb_slice/reports/asap7/xdb_slice/metal
METAL2_RESULTS := $(XDB_BUILD)/xdb_slice/results/asap7/xdb_slice/metal2
METAL2_REPORTS := $(XDB_BUILD)/xdb_slice/reports/asap7/xdb_slice/metal2
METAL_VIEWS := $(SLICE)/views_metal
METAL_SCRIPTS := flow/metal_eco.py flow/eco_logic.py flow/metal_eco.tcl tools/patch_synth.tcl tools/eco.mk

$(XDB_BUILD)/metal_sources.stamp: FORCE
	@mkdir -p $(XDB_BUILD)
	@$(PYTHON) flow/stamp.py $@ $(METAL_PATCHES) flow/metal_sources.py design.json designs/xdb_slice.json \
	  $(wildcard rtl/*.sv) $(wildcard tb/*.sv)

metal-sources: $(XDB_BUILD)/metal_sources.done

$(XDB_BUILD)/metal_sources.done: $(XDB_BUILD)/metal_sources.stamp
	$(PYTHON) flow/metal_sources.py --out $(METAL1_DIR) --patches $(METAL1_PATCHES) \
	  --designs design.json designs/xdb_slice.json
	$(PYTHON) flow/metal_sources.py --out $(METAL_DIR) --patches $(METAL_PATCHES) \
	  --designs design.json designs/xdb_slice.json
	@touch $@

# Synthesis of the new RTL of each change
# Its netlist is the new function that the ECO must reach, and sign-off's equivalence reference. It is
# built like the base's synthesis wherever the RTL is the same. metal_synth holds the first change,
# metal2_synth the released RTL.
# The receive syndrome is taken from the base's gates, between the deskewed word registers and the
# elastic buffer entries. Synthesis pairs its parity network by the times that it estimates over the
# whole partition, so an edit anywhere pairs it anew, and the equivalence check can't prove two
# pairings equal.
METAL_HELD := $(SLICE)/metal_held/xdb_rx_syndrome.v

$(SLICE)/metal_held.stamp: $(SLICE)/synth.done FORCE
	@$(PYTHON) flow/stamp.py $@ flow/held_logic.py flow/eco_logic.py $(SLICE)/synth/xdb_slice.v

$(SLICE)/metal_held.done: $(SLICE)/metal_held.stamp
	@mkdir -p $(dir $(METAL_HELD))
	$(PYTHON) flow/held_logic.py --netlist $(SLICE)/synth/xdb_slice.v --module xdb_rx_syndrome \
	  --input 'slice=u_deskew.g_pair[*].u_deskewed.q' --output 'entry=u_eb_store.g_entry[0].stored' --out $(METAL_HELD)
	@touch $@

$(SLICE)/metal_synth.stamp: $(XDB_BUILD)/metal_sources.done $(SLICE)/synth.done $(SLICE)/metal_held.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(METAL1_DIR)/designs/xdb_slice.json $(wildcard $(METAL1_DIR)/src/rtl/*.sv) $(SLICE_SDC) \
	  tools/synth.tcl flow/common.mk $(SLICE)/synth/choices.txt $(METAL_HELD) "value:$(ASAP7_USE_VT)"

synth-metal: $(SLICE)/metal_synth.done

$(SLICE)/metal_synth.done: $(SLICE)/metal_synth.stamp
	$(call synthesize,$(METAL1_DIR)/designs/xdb_slice.json,$(SLICE_SDC),$(SLICE)/metal_synth,,,$(SLICE)/synth/choices.txt,$(METAL_HELD))
	@touch $@

$(SLICE)/metal2_synth.stamp: $(XDB_BUILD)/metal_sources.done $(SLICE)/synth.done $(SLICE)/metal_held.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(METAL_DIR)/designs/xdb_slice.json $(wildcard $(METAL_DIR)/src/rtl/*.sv) $(SLICE_SDC) \
	  tools/synth.tcl flow/common.mk $(SLICE)/synth/choices.txt $(METAL_HELD) "value:$(ASAP7_USE_VT)"

synth-metal2: $(SLICE)/metal2_synth.done

$(SLICE)/metal2_synth.done: $(SLICE)/metal2_synth.stamp
	$(call synthesize,$(METAL_DIR)/designs/xdb_slice.json,$(SLICE_SDC),$(SLICE)/metal2_synth,,,$(SLICE)/synth/choices.txt,$(METAL_HELD))
	@touch $@

# The first ECO on the routed base
# The plan compares the base's routed netlist with the new RTL's, patches the registers whose next
# state differs, and puts the patch on the base's spare cells. It also writes the base's synthesized
# netlist with the same patch, which the next ECO patches in turn and checks against its own new RTL.
# The layout script then rewires those spares and the moved pins and routes the touched nets again. Its own check stops on any cell that
# was added, removed, resized or moved. The base's files stay where they are, since the frozen
# comparison starts from them.
$(SLICE)/metal.stamp: $(SLICE)/eco.done $(SLICE)/metal_synth.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.v $(SLICE)/metal_synth/xdb_slice.v \
	  $(SLICE_SDC) flow/xdb_slice/config.mk $(METAL_SCRIPTS)

metal-slice: $(SLICE)/metal.done

$(SLICE)/metal.done: $(SLICE)/metal.stamp
	@echo "metal eco: xdb_slice"
	@rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(SLICE)/metal_plan
	$(PYTHON) flow/metal_eco.py --base $(SLICE_RESULTS)/6_final.v --base-def $(SLICE_RESULTS)/6_final.def \
	  --new $(SLICE)/metal_synth/xdb_slice.v --synthesize "$(PATCH_SYNTH)" --out $(SLICE)/metal_plan \
	  --synth $(SLICE)/synth/xdb_slice.v
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/metal_eco.tcl,metal_eco,$(LATE_STAGES) FLOW_VARIANT=metal \
	  XDB_SDC=$(abspath $(SLICE_SDC)) XDB_METAL_SOURCE=$(SLICE_RESULTS)/6_final.odb \
	  XDB_METAL_PLAN=$(SLICE)/metal_plan/edits.tcl)
	@test -s $(METAL_RESULTS)/6_1_fill.odb && test -s $(METAL_REPORTS)/metal_summary.txt \
	  && test -s $(SLICE)/metal_plan/patched_synth.v
	$(call run_flow,xdb_slice,$(SLICE_SDC),do-6_report do-gds,$(LATE_STAGES) FLOW_VARIANT=metal)
	@cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	@for kind in odb def v spef gds; do test -s $(METAL_RESULTS)/6_final.$$kind || exit 1; done
	@cat $(METAL_REPORTS)/metal_summary.txt
	@touch $@

# The second ECO, on the first one's layout
# The plan compares the first ECO's routed netlist with the released RTL's and puts the difference on
# the spares that are still free. Its new nets take their own prefix, since the first ECO's nets keep
# theirs.
$(SLICE)/metal2.stamp: $(SLICE)/metal.done $(SLICE)/metal2_synth.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.v $(SLICE)/metal2_synth/xdb_slice.v \
	  $(SLICE)/metal_plan/patched_synth.v $(SLICE_SDC) flow/xdb_slice/config.mk $(METAL_SCRIPTS) flow/metal_image.py

metal2-slice: $(SLICE)/metal2.done

$(SLICE)/metal2.done: $(SLICE)/metal2.stamp
	@echo "metal eco 2: xdb_slice"
	@rm -rf $(METAL2_RESULTS) $(METAL2_REPORTS) $(SLICE)/metal2_plan
	$(PYTHON) flow/metal_eco.py --base $(METAL_RESULTS)/6_final.v --base-def $(METAL_RESULTS)/6_final.def \
	  --new $(SLICE)/metal2_synth/xdb_slice.v --synthesize "$(PATCH_SYNTH)" --out $(SLICE)/metal2_plan \
	  --synth $(SLICE)/metal_plan/patched_synth.v --net-prefix eco2_net_
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/metal_eco.tcl,metal_eco,$(LATE_STAGES) FLOW_VARIANT=metal2 \
	  XDB_SDC=$(abspath $(SLICE_SDC)) XDB_METAL_SOURCE=$(METAL_RESULTS)/6_final.odb \
	  XDB_METAL_PLAN=$(SLICE)/metal2_plan/edits.tcl XDB_METAL_NETS=eco2_net_)
	@test -s $(METAL2_RESULTS)/6_1_fill.odb && test -s $(METAL2_REPORTS)/metal_summary.txt \
	  && test -s $(SLICE)/metal2_plan/patched_synth.v
	$(call run_flow,xdb_slice,$(SLICE_SDC),do-6_report do-gds,$(LATE_STAGES) FLOW_VARIANT=metal2)
	@cp $(METAL2_RESULTS)/6_1_fill.sdc $(METAL2_RESULTS)/6_final.sdc
	@for kind in odb def v spef gds; do test -s $(METAL2_RESULTS)/6_final.$$kind || exit 1; done
	@cat $(METAL2_REPORTS)/metal_summary.txt
	$(PYTHON) flow/metal_image.py --def $(METAL2_RESULTS)/6_final.def \
	  --plan $(SLICE)/metal_plan/plan.json $(SLICE)/metal2_plan/plan.json \
	  --settings flow/xdb_slice/config.mk --out doc/images/xdb_slice_metal.png
	@touch $@

# Partition views of the changed layout, one corner in each session
# The top was built with the base's views, which stay in place; its sign-off reads these.
views-metal: $(SLICE)/views_metal.done

$(SLICE)/views_metal.done: $(SLICE)/metal2.done
	@rm -rf $(METAL_VIEWS) && mkdir -p $(METAL_VIEWS)
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_metal_slow,$(call metal_view_corner,slow,WC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_metal_typical,$(call metal_view_corner,typical,TC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_metal_fast,$(call metal_view_corner,fast,BC))
	$(call run_script,xdb_slice,$(XDB_ROOT)/flow/xdb_slice/views.tcl,views_metal_scan,$(call metal_view_corner,slow,WC) \
	  XDB_VIEW_SCAN_SDC=$(XDB_ROOT)/flow/constraints/xdb_slice_shift.sdc)
	@test -s $(METAL_VIEWS)/xdb_slice.lef && test -s $(METAL_VIEWS)/xdb_slice_slow.lib \
	  && test -s $(METAL_VIEWS)/xdb_slice_typical.lib && test -s $(METAL_VIEWS)/xdb_slice_fast.lib \
	  && grep -q slice_scan_latency $(METAL_VIEWS)/xdb_slice_latency.tcl
	@touch $@

metal_view_corner = CORNER=$(2) XDB_VIEW_CORNER=$(1) XDB_VIEW_SDC=$(abspath $(SLICE_SDC)) TIMING_VIEW=1 \
  XDB_VIEW_STAGE=6_final FLOW_VARIANT=metal2 XDB_VIEWS_DIR=$(METAL_VIEWS)

# The top's GDS with the changed partition
# The top's database stays as it is. Its final files are copied into a folder of their own, and the GDS
# is merged again there with the partition's new GDS.
TOP_METAL_RESULTS := $(TOP)/results/asap7/alvar_xdb/metal

metal-top-gds: $(TOP)/metal_gds.done

$(TOP)/metal_gds.done: $(SLICE)/metal2.done $(TOP)/eco.done
	@rm -rf $(TOP_METAL_RESULTS) && mkdir -p $(TOP_METAL_RESULTS) $(TOP)/logs/asap7/alvar_xdb/metal \
	  $(TOP)/reports/asap7/alvar_xdb/metal
	@for kind in odb def v spef sdc; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_METAL_RESULTS)/ || exit 1; done
	$(call run_flow,alvar_xdb,$(TOP_SDC),do-gds,FLOW_VARIANT=metal ADDITIONAL_GDS=$(METAL2_RESULTS)/6_final.gds)
	@test -s $(TOP_METAL_RESULTS)/6_final.gds
	@touch $@

# The released block as the project's reports read it
# A folder of links: the partition's final files and views are the ECO's, everything else the base's.
released: $(XDB_BUILD)/released.done

$(XDB_BUILD)/released.done: $(SLICE)/views_metal.done $(TOP)/metal_gds.done
	@rm -rf $(XDB_BUILD)/released && mkdir -p $(XDB_BUILD)/released/xdb_slice/results/asap7/xdb_slice
	@for entry in $(SLICE)/*; do \
	  case $$(basename $$entry) in results|views) ;; *) ln -s $$entry $(XDB_BUILD)/released/xdb_slice/ ;; esac; \
	done
	@ln -s $(METAL2_RESULTS) $(XDB_BUILD)/released/xdb_slice/results/asap7/xdb_slice/base
	@ln -s $(METAL_VIEWS) $(XDB_BUILD)/released/xdb_slice/views
	@mkdir -p $(XDB_BUILD)/released/alvar_xdb/results/asap7/alvar_xdb
	@for entry in $(TOP)/*; do \
	  case $$(basename $$entry) in results) ;; *) ln -s $$entry $(XDB_BUILD)/released/alvar_xdb/ ;; esac; \
	done
	@ln -s $(TOP_METAL_RESULTS) $(XDB_BUILD)/released/alvar_xdb/results/asap7/alvar_xdb/base
	@echo "released: $(XDB_BUILD)/released holds the partition after the metal ECO and the top"
	@touch $@

# Prove the changed partition equal to the new RTL
equivalence-metal: $(SLICE)/metal2.done
	$(call prove_partition,$(SLICE)/equivalence_metal,$(shell $(PYTHON) flow/design_files.py $(METAL_DIR)/designs/xdb_slice.json),\
	  FLOW_VARIANT=metal2 XDB_EQUIV_DB=$(METAL2_RESULTS)/6_final.odb,$(SLICE)/metal2_synth/stages)

metal: metal-slice metal2-slice views-metal metal-top-gds released

# Sign-off of both levels after the ECO
# The runs keep the folders of the levels' own sign-off, which the hand-off reads.
# The frozen exceptions must name exactly the spares that the ECOs use, and a list short of one fails
metal-except: $(SLICE)/metal2.done
	$(PYTHON) flow/metal_except.py --config signoff/xdb_slice_metal.toml \
	  --plan $(SLICE)/metal_plan/plan.json $(SLICE)/metal2_plan/plan.json
	! $(PYTHON) flow/metal_except.py --config tests/cases/metal_except_short.toml \
	  --plan $(SLICE)/metal_plan/plan.json $(SLICE)/metal2_plan/plan.json

signoff-metal-slice: metal
	$(MAKE) metal-except
	$(MAKE) equivalence-metal
	$(MAKE) REPORT_BUILD=$(XDB_BUILD)/released scan-check-slice xcheck-slice
	signoff run signoff/xdb_slice_metal.toml -j $(NUM_CORES) --out $(XDB_BUILD)/signoff/xdb_slice $(SIGNOFF_ARGS)

# Sign-off refuses a frozen start that is the final layout itself, so the top's placement, base layers
# and pins are compared here: the released stream's own top cell must hold the base's shapes and
# instances, and a copy with one partition moved must fail.
top-unchanged: $(TOP)/metal_gds.done
	$(PYTHON) flow/top_unchanged.py --base $(TOP_RESULTS)/6_final.gds --released $(TOP_METAL_RESULTS)/6_final.gds
	! $(PYTHON) flow/top_unchanged.py --base $(TOP_RESULTS)/6_final.gds --released $(TOP_METAL_RESULTS)/6_final.gds \
	  --move xdb_slice

signoff-metal-top: metal
	$(MAKE) top-unchanged
	$(PYTHON) tests/exceptions/shift_inputs.py $(METAL2_RESULTS)/6_final.def
	$(MAKE) REPORT_BUILD=$(XDB_BUILD)/released scan-check-top xcheck-top
	signoff run signoff/alvar_xdb_metal.toml -j $(NUM_CORES) --out $(XDB_BUILD)/signoff/alvar_xdb $(SIGNOFF_ARGS)
