# Hand-off views of the routed block

HANDOFF = $(XDB_BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
SIGNED = $(XDB_BUILD)/signoff
# The released block: after the metal ECO, the folder of links that holds the partition's new layout,
# views and the top's GDS merged with it
HANDOFF_ROOT = $(if $(wildcard $(XDB_BUILD)/released.done),$(XDB_BUILD)/released,$(XDB_BUILD))
handoff_results = $(HANDOFF_ROOT)/$(1)/results/asap7/$(1)/base
HANDOFF_TOP = $(call handoff_results,alvar_xdb)
HANDOFF_SLICE = $(call handoff_results,xdb_slice)
HANDOFF_VIEWS = $(HANDOFF_ROOT)/xdb_slice/views
HANDOFF_LEVELS = xdb_slice alvar_xdb
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_WORDS = slow typical fast
HANDOFF_ITEMS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(level)_$(mode)_$(corner))))

.PHONY: handoff handoff-files handoff-readback handoff-cases

# Corner names
# Sign-off and the wires name the corners SS, TT and FF, and the Liberty views slow, typical and fast.
corner_word = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
word_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# Kit files of one corner
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_RELEASES = AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SEQ:220123.lib SIMPLE:211120.lib.gz
corner_libs = $(foreach vt,$(ASAP7_USE_VT),$(foreach entry,$(ASAP7_RELEASES),\
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(entry)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(entry))))) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
HANDOFF_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS = $(HANDOFF_TECH_LEF) \
  $(foreach vt,$(ASAP7_USE_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef

# A level is read from its hand-off files, the top with the partition's abstract and view of the corner
level_lefs = $(HANDOFF_CELL_LEFS) $(if $(filter alvar_xdb,$(1)),$(HANDOFF)/lef/xdb_slice.lef)
level_libs = $(call corner_libs,$(2)) $(if $(filter alvar_xdb,$(1)),$(HANDOFF)/lib/xdb_slice_$(call corner_word,$(2)).lib)
level_files = $(HANDOFF)/netlist/$(1).v $(HANDOFF)/spef/$(1)_$(2).spef $(if $(filter alvar_xdb,$(1)),\
  $(HANDOFF)/lef/xdb_slice.lef $(HANDOFF)/lib/xdb_slice_$(call corner_word,$(2)).lib)

# Source of the hand-off
HANDOFF_COMMIT := $(shell git rev-parse HEAD)
HANDOFF_TREE := $(if $(shell git status --porcelain --untracked-files=no),with local changes,clean)
layout_stamp = $(1) layout $(call handoff_results,$(1))/6_final.def (sha256 $$(sha256sum $(call handoff_results,$(1))/6_final.def | cut -c1-12))

# Run a script of OpenROAD commands in the router on one corner of a level
# Arguments: script, log, level, corner, further variables.
handoff_env = XDB_HANDOFF_LEFS="$(call level_lefs,$(1))" XDB_HANDOFF_LIBS="$(strip $(call level_libs,$(1),$(2)))" \
  XDB_HANDOFF_NETLIST=$(HANDOFF)/netlist/$(1).v XDB_HANDOFF_TOP=$(1) XDB_HANDOFF_SPEF=$(HANDOFF)/spef/$(1)_$(2).spef
define handoff_session
	@mkdir -p $(dir $(2))
	@echo "handoff: $(notdir $(1)) on $(strip $(3)) $(strip $(4)), log $(2)"
	@$(call handoff_env,$(strip $(3)),$(strip $(4))) $(5) $(PNR_EXE) -exit -no_init -no_splash -threads $(NUM_CORES) $(1) > $(2) 2>&1 \
	  || (tail -20 $(2); false)
	@grep "^handoff: " $(2)
	@grep -q "^handoff: done" $(2) || (tail -20 $(2); false)
endef

# Read hand-off files back in sign-off's own timer, with the cell libraries that sign-off read
# The kit's clock-gate cells condition their clock arc on the enables. With the enable held by case
# analysis in the shift mode, OpenSTA then passes no rising edge to the registers behind the gates and
# leaves them untimed. Sign-off reads copies without that condition, which its run folder keeps.
# The router's timer counts an output's hold from the late arrival at its reference register, where
# sign-off counts it from the early one, so the router cannot reproduce sign-off's figures.
HANDOFF_TIMER ?= openroad
signed_libs = $(foreach lib,$(call level_libs,$(1),$(2)),$(or $(wildcard $(SIGNED)/$(1)/liberty$(lib)),$(lib)))
readback_env = $(call handoff_env,$(1),$(2)) XDB_HANDOFF_LIBS="$(strip $(call signed_libs,$(1),$(2)))"
define readback_session
	@mkdir -p $(dir $(2))
	@echo "handoff: $(notdir $(1)) on $(strip $(3)) $(strip $(4)) in $(HANDOFF_TIMER), log $(2)"
	@$(call readback_env,$(strip $(3)),$(strip $(4))) $(5) $(HANDOFF_TIMER) -exit -no_init -no_splash -threads $(NUM_CORES) $(1) \
	  > $(2) 2>&1 || (tail -20 $(2); false)
	@grep "^handoff: " $(2)
	@grep -q "^handoff: done" $(2) || (tail -20 $(2); false)
endef

# Every hand-off view, read back, with its manifest
# The folder is written afresh from the routed layouts and the sign-off runs, so nothing in it is older
# than they are.
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_results,$(level))/6_final.odb \
  $(call handoff_results,$(level))/6_final.def $(call handoff_results,$(level))/6_final.gds \
  $(SIGNED)/$(level)/report.json $(SIGNED)/$(level)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNED)/$(level)/parasitics/$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(SIGNED)/$(level)/timing/$(mode)/$(corner)/effective.sdc))) \
  $(HANDOFF_VIEWS)/xdb_slice.lef $(HANDOFF_VIEWS)/xdb_slice_latency.tcl \
  $(foreach word,$(HANDOFF_WORDS),$(HANDOFF_VIEWS)/xdb_slice_$(word).lib views/xdb_phy_$(word).lib)
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: missing $$file, which make signoff writes"; missing=1; }; \
	done; test $$missing -eq 0
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory handoff-files
	$(MAKE) --no-print-directory handoff-readback handoff-cases
	$(PYTHON) flow/handoff/manifest.py --handoff $(HANDOFF) --layouts $(HANDOFF_ROOT) --commit $(HANDOFF_COMMIT) \
	  --tree "$(HANDOFF_TREE)" --readback $(HANDOFF_LOGS)/readback.csv

HANDOFF_FILES = $(HANDOFF)/gds/alvar_xdb.gds \
  $(HANDOFF)/lef/alvar_xdb.lef $(HANDOFF)/lef/xdb_slice.lef \
  $(foreach word,$(HANDOFF_WORDS),$(HANDOFF)/lib/alvar_xdb_$(word).lib $(HANDOFF)/lib/xdb_slice_$(word).lib \
    $(HANDOFF)/lib/xdb_phy_$(word).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/netlist/$(level).v $(HANDOFF)/pins/$(level)_pins.csv \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/constraints_$(level)_$(mode).published)) \
  $(HANDOFF)/reports/gray_buses.rpt
handoff-files: $(HANDOFF_FILES)

# Top GDS, with the partition and the SRAM cell checked
$(HANDOFF)/gds/alvar_xdb.gds: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_SLICE)/6_final.gds
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/gds.py --top $(HANDOFF_TOP)/6_final.gds --partition $(HANDOFF_SLICE)/6_final.gds \
	  --out $@ --cells $(HANDOFF)/gds/alvar_xdb_cells.csv

# Netlists and wires as signed off
$(HANDOFF)/netlist/%.v: $(SIGNED)/%/layout/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/spef/xdb_slice_%.spef: $(SIGNED)/xdb_slice/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/spef/alvar_xdb_%.spef: $(SIGNED)/alvar_xdb/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Partition views as the top reads them, and the PHY view
$(HANDOFF)/lef/xdb_slice.lef: $(HANDOFF_VIEWS)/xdb_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lib/xdb_slice_%.lib: $(HANDOFF_VIEWS)/xdb_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lib/xdb_phy_%.lib: views/xdb_phy_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Top abstract and the pin order of each level, from the routed databases
$(HANDOFF)/lef/alvar_xdb.lef: $(HANDOFF_TOP)/6_final.odb
	@mkdir -p $(@D) $(HANDOFF)/pins
	@echo "handoff: abstract and pins of alvar_xdb"
	@XDB_HANDOFF_ODB=$< XDB_HANDOFF_LEF=$@ XDB_HANDOFF_PINS=$(HANDOFF)/pins/alvar_xdb_pins.csv \
	  $(PNR_EXE) -exit -no_init -no_splash $(XDB_ROOT)/flow/handoff/abstract.tcl > $(HANDOFF_LOGS)/abstract_alvar_xdb.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/abstract_alvar_xdb.log; false)
	@grep "^handoff: " $(HANDOFF_LOGS)/abstract_alvar_xdb.log

$(HANDOFF)/pins/alvar_xdb_pins.csv: $(HANDOFF)/lef/alvar_xdb.lef

$(HANDOFF)/pins/xdb_slice_pins.csv: $(HANDOFF_SLICE)/6_final.odb
	@mkdir -p $(@D)
	@echo "handoff: pins of xdb_slice"
	@XDB_HANDOFF_ODB=$< XDB_HANDOFF_LEF= XDB_HANDOFF_PINS=$@ \
	  $(PNR_EXE) -exit -no_init -no_splash $(XDB_ROOT)/flow/handoff/abstract.tcl > $(HANDOFF_LOGS)/abstract_xdb_slice.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/abstract_xdb_slice.log; false)
	@grep "^handoff: " $(HANDOFF_LOGS)/abstract_xdb_slice.log

# Top timing models, one corner a session, from constraints without driving cells
$(HANDOFF)/lib/alvar_xdb_%.lib: $(call level_files,alvar_xdb,SS) $(call level_files,alvar_xdb,TT) $(call level_files,alvar_xdb,FF)
	$(call handoff_session,$(XDB_ROOT)/flow/handoff/timing_model.tcl,$(HANDOFF_LOGS)/model_alvar_xdb_$*.log,alvar_xdb,\
	  $(call word_corner,$*),TIMING_VIEW=1 XDB_HANDOFF_SDC=$(XDB_ROOT)/flow/constraints/alvar_xdb_func.sdc \
	  XDB_HANDOFF_LIBRARY=alvar_xdb_$* XDB_HANDOFF_OUT=$@)

# Constraints of each level and mode, with sign-off's reference registers named
# The port budgets count from a register near the mean clock arrival, which sign-off picks in each of
# its sessions, one a mode and corner. Each corner's session here reads the committed constraints with
# the registers that sign-off named in the constraints it wrote, and writes them out. A mode gets one
# file where all three corners agree and one a corner otherwise.
define handoff_constraints
$(HANDOFF_LOGS)/constraints_$(1)_$(2)_$(3).body.sdc: flow/constraints/$(1)_$(2).sdc $(call level_files,$(1),$(3)) \
  $(SIGNED)/$(1)/timing/$(2)/$(3)/effective.sdc
	@mkdir -p $$(@D)
	$$(call handoff_session,$(XDB_ROOT)/flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/constraints_$(1)_$(2)_$(3).log,$(1),$(3),\
	  XDB_HANDOFF_SDC=$(XDB_ROOT)/flow/constraints/$(1)_$(2).sdc \
	  XDB_HANDOFF_SIGNED_SDC=$(SIGNED)/$(1)/timing/$(2)/$(3)/effective.sdc \
	  XDB_HANDOFF_RECORD=$(HANDOFF_LOGS)/constraints_$(1)_$(2)_$(3) XDB_SLICE_LATENCY=$(HANDOFF_VIEWS)/xdb_slice_latency.tcl)

$(HANDOFF_LOGS)/readback_$(1)_$(2)_$(3).slack: $(HANDOFF_LOGS)/constraints_$(1)_$(2).published
	$$(call readback_session,$(XDB_ROOT)/flow/handoff/readback.tcl,$(HANDOFF_LOGS)/readback_$(1)_$(2)_$(3).log,$(1),$(3),\
	  XDB_HANDOFF_SDC=`grep '^$(3)' $$< | cut -f2` XDB_HANDOFF_OUT=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

define handoff_mode
$(HANDOFF_LOGS)/constraints_$(1)_$(2).published: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/constraints_$(1)_$(2)_$(corner).body.sdc)
	$(PYTHON) flow/handoff/publish.py --level $(1) --mode $(2) --logs $(HANDOFF_LOGS) --out $(HANDOFF)/sdc \
	  --source "commit $(HANDOFF_COMMIT) ($(HANDOFF_TREE)) and the $$(call layout_stamp,$(1))"
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# Gray pointer crossings, flat across both levels
# The report of the project's checks is taken when it is newer than both routed layouts, and run here
# otherwise.
$(CHECKS_BUILD)/gray/gray_buses.rpt: $(HANDOFF_SLICE)/6_final.def $(HANDOFF_TOP)/6_final.def
	$(PYTHON) flow/reports/gray_buses.py --build $(XDB_BUILD) --work $(CHECKS_BUILD)/gray \
	  --router "$(PNR_EXE)" $(foreach entry,$(GRAY_SPEF),--spef $(entry))

$(HANDOFF)/reports/gray_buses.rpt: $(CHECKS_BUILD)/gray/gray_buses.rpt
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/crossings.py $< --out $@ --table $(HANDOFF)/reports/gray_buses_flat.csv

# Read every view back in a fresh session
# Each constraint file is read alone on its level's netlist and wires, the top with the partition's
# abstract and view. The top's abstract is parsed with each timing model in a session of its own, since
# a second model of the same cell would take its pins from the first.
handoff-readback: $(foreach item,$(HANDOFF_ITEMS),$(HANDOFF_LOGS)/readback_$(item).slack) $(HANDOFF_FILES)
	$(PYTHON) flow/handoff/compare.py --logs $(HANDOFF_LOGS) --signoff $(SIGNED) --table $(HANDOFF_LOGS)/readback.csv \
	  $(foreach item,$(HANDOFF_ITEMS),--item $(subst _func_, func ,$(subst _shift_, shift ,$(item))))
	@for word in $(HANDOFF_WORDS); do \
	  echo "handoff: parse.tcl on the abstract and the $$word model, log $(HANDOFF_LOGS)/parse_$$word.log"; \
	  XDB_HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) XDB_HANDOFF_LEF=$(HANDOFF)/lef/alvar_xdb.lef \
	    XDB_HANDOFF_PINS=$(HANDOFF)/pins/alvar_xdb_pins.csv XDB_HANDOFF_MODEL=$(HANDOFF)/lib/alvar_xdb_$$word.lib \
	    $(PNR_EXE) -exit -no_init -no_splash $(XDB_ROOT)/flow/handoff/parse.tcl > $(HANDOFF_LOGS)/parse_$$word.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/parse_$$word.log; exit 1; }; \
	  grep "^handoff: " $(HANDOFF_LOGS)/parse_$$word.log; \
	  grep -q "^handoff: done" $(HANDOFF_LOGS)/parse_$$word.log || exit 1; \
	done

# Bad inputs that the read-back must refuse
# The first constraint file names a port that the partition lacks, and the second sources the sign-off
# command's SDC procedures. The third is the partition's own hand-off file with its core_clk budgets
# counted from the core reset synchronizer instead of sign-off's register. The Gray report has one bus
# 1.3 ps over its skew limit.
HANDOFF_CASES = $(HANDOFF_LOGS)/cases
HANDOFF_CASE_REFERENCE = u_core_reset.stages[1]$$_DFF_P_/CLK
handoff-cases: $(HANDOFF_LOGS)/readback_xdb_slice_func_SS.slack
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@printf 'SS\t%s\n' $(XDB_ROOT)/tests/cases/handoff_unmatched.sdc > $(HANDOFF_CASES)/constraints_xdb_slice_func.published
	$(call readback_session,$(XDB_ROOT)/flow/handoff/readback.tcl,$(HANDOFF_CASES)/readback_xdb_slice_func_SS.log,xdb_slice,SS,\
	  XDB_HANDOFF_SDC=$(XDB_ROOT)/tests/cases/handoff_unmatched.sdc XDB_HANDOFF_OUT=$(HANDOFF_CASES)/readback_xdb_slice_func_SS.slack)
	! $(PYTHON) flow/handoff/compare.py --logs $(HANDOFF_CASES) --signoff $(SIGNED) --item xdb_slice func SS
	@echo "handoff: readback.tcl on tests/cases/handoff_sourced.sdc, which must fail"
	@! $(call readback_env,xdb_slice,SS) XDB_HANDOFF_SDC=$(XDB_ROOT)/tests/cases/handoff_sourced.sdc \
	  XDB_HANDOFF_OUT=$(HANDOFF_CASES)/sourced.slack $(HANDOFF_TIMER) -exit -no_init -no_splash -threads $(NUM_CORES) \
	  $(XDB_ROOT)/flow/handoff/readback.tcl > $(HANDOFF_CASES)/sourced.log 2>&1
	@grep "brought in the sign-off SDC procedures" $(HANDOFF_CASES)/sourced.log
	@mkdir -p $(HANDOFF_CASES)/reference
	sed 's#\(-clock \[get_clocks {core_clk}\] .*-reference_pin \[get_pins {\)[^}]*#\1$(HANDOFF_CASE_REFERENCE)#' \
	  `grep '^SS' $(HANDOFF_LOGS)/constraints_xdb_slice_func.published | cut -f2` > $(HANDOFF_CASES)/reference/xdb_slice_func_SS.sdc
	@printf 'SS\t%s\n' $(HANDOFF_CASES)/reference/xdb_slice_func_SS.sdc > $(HANDOFF_CASES)/reference/constraints_xdb_slice_func.published
	$(call readback_session,$(XDB_ROOT)/flow/handoff/readback.tcl,$(HANDOFF_CASES)/reference/readback_xdb_slice_func_SS.log,xdb_slice,SS,\
	  XDB_HANDOFF_SDC=$(HANDOFF_CASES)/reference/xdb_slice_func_SS.sdc XDB_HANDOFF_OUT=$(HANDOFF_CASES)/reference/readback_xdb_slice_func_SS.slack)
	! $(PYTHON) flow/handoff/compare.py --logs $(HANDOFF_CASES)/reference --signoff $(SIGNED) --item xdb_slice func SS \
	  > $(HANDOFF_CASES)/reference/compare.log
	@cat $(HANDOFF_CASES)/reference/compare.log
	@grep -q "not sign-off's" $(HANDOFF_CASES)/reference/compare.log
	@echo "handoff: the three bad constraint files were refused"
	! $(PYTHON) flow/handoff/crossings.py tests/cases/gray_buses_skew.rpt --out $(HANDOFF_CASES)/gray_buses.rpt \
	  --table $(HANDOFF_CASES)/gray_buses_flat.csv
	@echo "handoff: the bus over its skew limit was refused"
