# Team tools in the flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIMULATOR ?= poppy sim --threads $(NUM_CORES) --build-threads $(NUM_CORES)
SLOW_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
empty :=
space := $(empty) $(empty)
comma := ,

# Synthesize a level
# Arguments: design description, constraints, output folder, macro libraries, black boxes, the choices
# of an earlier run to build like, gate files of held modules.
define synthesize
	@mkdir -p $(3)
	@echo "synth: $(1) into $(3)"
	@$(SYNTH_EXE) tools/synth.tcl design=$(1) sdc="$(2)" out=$(3) vt="$(ASAP7_USE_VT)" \
	  threads=$(NUM_CORES) macro_libs="$(4)" boxes="$(5)" like="$(6)" held="$(7)" > $(3)/synth.log 2>&1 \
	  || (tail -30 $(3)/synth.log; false)
	@grep -E "FLOW-040|PROOF-001" $(3)/synth.log
endef

# Results folder of the stock flow
flow_results = $(XDB_BUILD)/$(1)/results/asap7/$(1)/base

# Tree builder options
# The tree builder spends skew on data paths unless a bound is given. 40 ps leaves room under the 80 ps
# limit for routing and for the SRAM pins hung on the tree afterwards. Left to itself it filled leaf
# clusters to about 16 registers, which took the partition's rx_clk tree to ten levels and 362 ps.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -sink_clustering_size $(XDB_CTS_CLUSTER_SIZE)

# Run the stock flow of a level
# Arguments: level, constraints, make targets, further variables. The router takes the stock flow's
# commands, and the synthesized files are passed to make as old, so the stock synthesis never runs over
# them. The constraints go in twice, since the stock flow drops SDC_FILE after placement.
define run_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(XDB_ROOT)/flow/$(1)/config.mk WORK_HOME=$(XDB_BUILD)/$(1) \
	  XDB_BUILD=$(XDB_BUILD) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
	  SDC_FILE=$(abspath $(2)) XDB_SDC=$(abspath $(2)) 'DONT_USE_CELLS=$(XDB_DONT_USE)' \
	  'CTS_ARGS=$(PNR_CTS_ARGS)' SYNTH_NETLIST_FILES=$(XDB_BUILD)/$(1)/synth/$(1).v \
	  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc \
	  $(4) $(3)
endef

# Run a script of OpenROAD commands in the router
# Arguments: level, script, log name, further variables. The script sees the level's settings.
define run_script
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(XDB_ROOT)/flow/$(1)/config.mk WORK_HOME=$(XDB_BUILD)/$(1) \
	  XDB_BUILD=$(XDB_BUILD) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
	  'DONT_USE_CELLS=$(XDB_DONT_USE)' $(4) \
	  run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3)
endef

# Prove the placed partition equal to its RTL
# Arguments: job folder, sources, further variables for the netlist script, synthesis stages of the
# sources (the partition's own by default). The checker refuses inputs in its working folder and paths through
# links, so the job runs in the real folder with its inputs one folder below. Scan outputs come off both
# sides, since the RTL ties them low, and scan_en is held at 0.
define prove_partition
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "eqcheck: reference from the RTL"
	@$(SYNTH_EXE) ref --top xdb_slice $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/in/reference.v $(2) > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; false)
	@echo "eqcheck: placed netlist without scan outputs"
	@$(call run_script,xdb_slice,$(XDB_ROOT)/flow/equivalence_netlist.tcl,equivalence_netlist,\
	  XDB_NETLIST=$(abspath $(1))/in/placed.v $(3)) > $(1)/netlist.log 2>&1
	@test -s $(1)/in/placed.v || (tail -20 $(1)/netlist.log; false)
	@cp -r $(or $(4),$(XDB_BUILD)/xdb_slice/synth/stages) $(1)/in/stages
	@$(PYTHON) -c 'import sys; print("\n".join(sys.argv[1:]))' \
	  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'xdb_slice'" "verilog_design2_top: 'xdb_slice'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: [rx_clk, core_clk, ring_clk, scan_clk]" "control_rule: off" \
	  "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 1800" \
	  "threads: $(NUM_CORES)" "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(1)/job.yaml
	@echo "eqcheck: proving, job in $(1)/job.yaml"
	@cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml
endef
