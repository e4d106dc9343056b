# Top-level bench in the team's simulator

BENCH_SIM_WORK = $(XDB_BUILD)/bench-sim
BENCH_SIM_THREADS ?= 4

.PHONY: bench-sim

# Run every bench run of the top, then a run that the bench does not know, which the runner must fail
# While eco/ holds a patch the released RTL and bench are the metal ECO's patched copy, which runs after
# the base's own.
bench-sim: metal-sources
	SIM_THREADS=$(BENCH_SIM_THREADS) PYTHON=$(PYTHON) tools/bench.sh design.json $(BENCH_SIM_WORK)/base
	$(if $(METAL_PATCHES),SIM_THREADS=$(BENCH_SIM_THREADS) PYTHON=$(PYTHON) tools/bench.sh $(METAL_DIR)/design.json \
	  $(BENCH_SIM_WORK)/released)
	! SIM_THREADS=$(BENCH_SIM_THREADS) PYTHON=$(PYTHON) tools/bench.sh design.json $(BENCH_SIM_WORK)/unknown +test=unknown

signoff: bench-sim
