# Timing ECO stage of each level

.PHONY: eco-slice eco-top

include tools/eco.mk
ECO_SCRIPTS := flow/eco.tcl flow/image.tcl tools/eco.mk

# Margins in ps
# A level whose setup or hold slack at either corner falls below its margin is repaired. The margins
# stand here and not in the levels' settings, which the placement and route stamps hash, so that a new
# margin redoes the ECO alone. XDB_ECO_SETUP_MARGIN and XDB_ECO_HOLD_MARGIN on make's command line
# override both levels' values.
# The stage's own extraction reads the partition's read path about 14 ps slower than sign-off does
# (-5.7 ps against +7.9 ps at SS on the layout of the second release), so the partition's setup margin
# sits that much lower and the stage acts only where sign-off would fail.
ECO_SETUP_MARGIN_xdb_slice = -15
ECO_HOLD_MARGIN_xdb_slice = 5
ECO_SETUP_MARGIN_alvar_xdb = 10
ECO_HOLD_MARGIN_alvar_xdb = 5
eco_margins = XDB_ECO_SETUP_MARGIN=$(or $(XDB_ECO_SETUP_MARGIN),$(ECO_SETUP_MARGIN_$(1))) \
  XDB_ECO_HOLD_MARGIN=$(or $(XDB_ECO_HOLD_MARGIN),$(ECO_HOLD_MARGIN_$(1)))

eco_results = $(XDB_BUILD)/$(1)/results/asap7/$(1)/eco
eco_reports = $(XDB_BUILD)/$(1)/reports/asap7/$(1)/eco

# Input stamps
$(SLICE)/eco.stamp: $(SLICE)/route.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_SDC) flow/constraints/xdb_slice_shift.sdc \
	  flow/xdb_slice/config.mk $(ECO_SCRIPTS) "value:$(call eco_margins,xdb_slice)"

$(TOP)/eco.stamp: $(TOP)/route.done FORCE
	@$(PYTHON) flow/stamp.py $@ $(TOP_RESULTS)/6_1_fill.odb $(TOP_SDC) flow/constraints/alvar_xdb_shift.sdc \
	  flow/alvar_xdb/config.mk $(ECO_SCRIPTS) "value:$(call eco_margins,alvar_xdb)"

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
# variant eco, from which the stock final report and GDS merge make 6_final.*. These are copied over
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
	changed=$$(sed -n 's/^changed cells: //p' $(call eco_reports,$(1))/eco_summary.txt); \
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
