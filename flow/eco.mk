# Timing ECO stage of each level

.PHONY: eco-slice eco-top

include tools/eco.mk
ECO_SCRIPTS := flow/eco.tcl flow/hold_repair.tcl flow/partition_branch.tcl flow/image.tcl tools/eco.mk

# Margins in ps
# A level whose setup or hold slack at either corner falls below its margin is repaired. The margins
# stand here and not in the levels' settings, which the placement and route stamps hash, so that a new
# margin redoes the ECO alone. XDB_ECO_SETUP_MARGIN and XDB_ECO_HOLD_MARGIN on make's command line
# override both levels' values.
# Sign-off must keep the setup of release 1.1 less 2 ps (partition +7.6 ps, top +23.9 ps) and 5 ps of
# hold at FF. The stage's own extraction read the partition's read path about 14 ps slower than
# sign-off did on the layout of release 1.0 (-5.7 ps against +7.9 ps at SS), but only 3.7 ps slower on
# the first layout with spare cells (-3.1 ps against +0.6 ps), where a margin of -7 ps left the path
# unrepaired. The partition's setup margin is therefore 6 ps, which repairs it to about +10 ps in
# sign-off where the difference is small and costs a few cells where it is large. Its hold reads about
# 3 ps more kindly (+12.5 ps against +9.1 ps at FF), so its hold margin is 9 ps. At the top the stage read setup 3 ps and hold 2 ps more kindly than sign-off on one
# build (+23.7 ps against +20.5 ps at SS, +6.3 ps against +4.1 ps at FF), so the top's margins are
# 28 ps and 8 ps.
# The shift mode's hold is repaired in a session of its own. The flat timing counts the top's
# shift-mode ports from the mean over both levels, which sat 5 to 8 ps before the top's own mean at FF
# on two builds, so the top's shift-mode hold margin is 12 ps.
ECO_SETUP_MARGIN_xdb_slice = 6
ECO_HOLD_MARGIN_xdb_slice = 9
ECO_SHIFT_HOLD_MARGIN_xdb_slice = 9
ECO_SETUP_MARGIN_alvar_xdb = 28
ECO_HOLD_MARGIN_alvar_xdb = 8
ECO_SHIFT_HOLD_MARGIN_alvar_xdb = 12

# Hold at the top's input ports
# Sign-off counts an input budget from the register nearest the mean clock arrival, which it picks in
# its own session, and the stage's timer picks its own. On the first top with spare cells sign-off read
# the hold of egress_data[410] into its head-word register 10 ps less kindly than the stage (-2.4 ps at
# FF against +7.8 ps). The flat timing reads a ring input into a partition through the partition's
# register instead of its timing view, and read ring_in_data[2] into u_slice_0 at +4.6 ps at FF where
# the stage read +14.4 ps. An endpoint whose hold path starts at an input port of the top must therefore
# meet the functional hold margin plus 14 ps. About 80 of the top's port endpoints lie under that.
ECO_PORT_HOLD_EXTRA_alvar_xdb = 14

# Clock trims of the top on the extracted wires
# The ECO puts the top's register mean a fixed time after the partitions' own registers, counted from
# the mean of the partitions' clock pins plus the insertion that the partition's views publish. In the
# functional mode, where setup binds, the top's registers sit 6.3 ps after the partitions' at SS, as on
# the layouts of releases 1.0 and 1.1, which met every path across the boundary and the flat timing. In
# the shift mode, where hold binds, they sit 15 ps after the partitions' at FF. Flat timing counts the
# top's shift-mode outputs from the register nearest the mean over both levels, often a partition's,
# whose clock shares only the scan_clk port buffer with the top's registers, so the top alone gives those
# outputs up to 40 ps of common-path credit that flat timing does not. On the first build of this
# release, with the top 1.4 ps after the partitions, 85 outputs held less than 5 ps flat and the worst
# input 29 ps. Each ps that the top moves later gives its outputs about 0.76 ps and takes as much from
# the inputs into its registers. A delay cell and a buffer scale apart between the corners, so
# each mode is aligned at its own corner. The read decision starts at registers clocked ahead of the
# rest (XDB_EARLY_REGISTERS). The ECO trims their branch for the read decision's setup and keeps them
# within 50 ps of the top's register mean, since they are the top's earliest registers and its latest
# sit about 25 ps after them, against the 80 ps skew limit.
ECO_CLOCKS_alvar_xdb = 'XDB_ECO_ALIGNS=core_clk:core_clk_delay:core_clk:slice_core_latency+6.3:slow scan_clk:scan_root_delay:scan_clk:slice_scan_latency_fast+15:fast' \
  'XDB_ECO_ALIGN_CELLS=HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R' \
  XDB_ECO_EARLY_LEAD=50 \
  'XDB_ECO_EARLY_CELLS=BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R' \
  'XDB_ECO_EARLY_DRIVERS=BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R'
eco_margins = XDB_ECO_SETUP_MARGIN=$(or $(XDB_ECO_SETUP_MARGIN),$(ECO_SETUP_MARGIN_$(1))) \
  XDB_ECO_HOLD_MARGIN=$(or $(XDB_ECO_HOLD_MARGIN),$(ECO_HOLD_MARGIN_$(1))) $(ECO_CLOCKS_$(1)) \
  $(if $(ECO_PORT_HOLD_EXTRA_$(1)),XDB_PORT_HOLD_EXTRA=$(ECO_PORT_HOLD_EXTRA_$(1)))
eco_shift_margins = XDB_ECO_SETUP_MARGIN=0 \
  XDB_ECO_HOLD_MARGIN=$(or $(XDB_ECO_HOLD_MARGIN),$(ECO_SHIFT_HOLD_MARGIN_$(1))) $(ECO_CLOCKS_$(1))

eco_results = $(XDB_BUILD)/$(1)/results/asap7/$(1)/eco
eco_reports = $(XDB_BUILD)/$(1)/reports/asap7/$(1)/eco

# Input stamps
$(SLICE)/eco.stamp: $(SLICE)/route.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_SDC) flow/constraints/xdb_slice_shift.sdc \
	  flow/xdb_slice/config.mk $(ECO_SCRIPTS) "value:$(call eco_margins,xdb_slice) $(call eco_shift_margins,xdb_slice)"

$(TOP)/eco.stamp: $(TOP)/route.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_RESULTS)/6_1_fill.odb $(TOP_SDC) flow/constraints/alvar_xdb_shift.sdc \
	  flow/alvar_xdb/config.mk $(ECO_SCRIPTS) "value:$(call eco_margins,alvar_xdb) $(call eco_shift_margins,alvar_xdb)"

# Stages
# The route stage's own database is a prerequisite too, so a new route always gets a new ECO.
eco-slice: $(SLICE)/eco.done

$(SLICE)/eco.done: $(SLICE)/eco.stamp $(SLICE)/route.done
	$(call eco_level,xdb_slice,$(SLICE_SDC),flow/constraints/xdb_slice_shift.sdc)
	@touch $@

eco-top: $(TOP)/eco.done

$(TOP)/eco.done: $(TOP)/eco.stamp $(TOP)/route.done
	$(call eco_level,alvar_xdb,$(TOP_SDC),flow/constraints/alvar_xdb_shift.sdc,\
	  XDB_DETAIL_IMAGE=$(XDB_ROOT)/doc/images/alvar_xdb_routed_west.png XDB_DETAIL_HIDDEN=Nets/Signal)
	@touch $@

# Repair a routed level and publish its final files
# Arguments: level, functional constraints, shift constraints, further variables for the picture. The
# ECO reads the route stage's 6_1_fill.odb and writes its own database as 6_1_fill.odb of the flow
# variant eco, from which the stock final report and GDS merge make 6_final.*. A second session then
# repairs the shift mode's hold on that database, since the repairs before routing see the shift mode
# only at the tree stage. These are copied over
# the route stage's 6_final.* in the level's results, where sign-off, the partition views and the
# reports read them. A level that the ECO leaves as it is keeps the route stage's files, unless an
# earlier ECO has published over them since the last route, in which case they are written again from
# the unchanged database.
define eco_level
	@echo "eco: $(1)"
	@rm -rf $(call eco_results,$(1)) $(call eco_reports,$(1))
	$(call run_script,$(1),$(XDB_ROOT)/flow/eco.tcl,eco,$(LATE_STAGES) FLOW_VARIANT=eco $(call eco_margins,$(1)) \
	  XDB_SDC=$(abspath $(2)) XDB_ECO_SOURCE=$(call flow_results,$(1))/6_1_fill.odb \
	  'XDB_ECO_REPAIR_ARGS=$(PNR_ECO_REPAIR_ARGS)')
	@test -s $(call eco_results,$(1))/6_1_fill.odb && test -s $(call eco_reports,$(1))/eco_summary.txt
	$(call run_script,$(1),$(XDB_ROOT)/flow/eco.tcl,eco_hold_shift,$(LATE_STAGES) FLOW_VARIANT=eco $(call eco_shift_margins,$(1)) \
	  XDB_SDC=$(abspath $(3)) XDB_ECO_SOURCE=$(call eco_results,$(1))/6_1_fill.odb XDB_ECO_HOLD_ONLY=1 \
	  'XDB_ECO_REPAIR_ARGS=$(PNR_ECO_REPAIR_ARGS)')
	@test -s $(call eco_reports,$(1))/eco_summary_hold.txt
	changed=$$(cat $(call eco_reports,$(1))/eco_summary.txt $(call eco_reports,$(1))/eco_summary_hold.txt \
	  | sed -n 's/^changed cells: //p' | awk '{total += $$1} END {print total + 0}'); \
	if [ "$$changed" != 0 ] || [ $(XDB_BUILD)/$(1)/eco.published -nt $(XDB_BUILD)/$(1)/route.done ]; then \
	  $(call eco_publish,$(1),$(2),$(3),$(4)) \
	  if [ "$$changed" = 0 ]; then rm $(XDB_BUILD)/$(1)/eco.published; fi; \
	else \
	  echo "eco: $(1) unchanged, the route stage's final files stand"; \
	fi
endef

define eco_publish
	$(call run_flow,$(1),$(2),do-6_report do-gds,$(LATE_STAGES) FLOW_VARIANT=eco) && \
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc && \
	for kind in odb def v spef sdc gds; do \
	  test -s $(call eco_results,$(1))/6_final.$$kind && cp $(call eco_results,$(1))/6_final.$$kind $(call flow_results,$(1))/ \
	  || exit 1; \
	done && \
	touch $(XDB_BUILD)/$(1)/eco.published && \
	echo "eco: $(1) final files written from the ECO database" && \
	$(call eco_shift,$(1),$(3),$(call flow_results,$(1))/6_1_fill.odb,route) && \
	$(call eco_shift,$(1),$(3),$(call eco_results,$(1))/6_1_fill.odb,eco) && \
	{ QT_QPA_PLATFORM=offscreen XDB_DEF=$(call flow_results,$(1))/6_final.def \
	  XDB_IMAGE=$(XDB_ROOT)/doc/images/$(1)_routed.png XDB_LEFS="$(XDB_IMAGE_LEFS)" $(4) \
	  openroad -exit -no_splash -no_init flow/image.tcl > $(XDB_BUILD)/$(1)/image_eco.log 2>&1 \
	  || { tail -20 $(XDB_BUILD)/$(1)/image_eco.log; exit 1; }; };
endef

# Time the shift mode of a database alone
# Arguments: level, shift constraints, database, label.
define eco_shift
	$(call run_script,$(1),$(XDB_ROOT)/flow/eco.tcl,eco_shift_$(4),$(LATE_STAGES) FLOW_VARIANT=eco $(call eco_margins,$(1)) \
	  XDB_SDC=$(abspath $(2)) XDB_ECO_SOURCE=$(3) XDB_ECO_REPORT_ONLY=1 XDB_ECO_LABEL=$(4)) \
	  > $(XDB_BUILD)/$(1)/eco_shift_$(4).log 2>&1 && \
	cat $(call eco_reports,$(1))/eco_$(basename $(notdir $(2)))_$(4).txt
endef
