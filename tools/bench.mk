# Top-level bench in the team's simulator

BENCH_SIM_WORK = $(XDB_BUILD)/bench-sim
BENCH_SIM_THREADS ?= 4

.PHONY: bench-sim

# Run every bench run of the top, then a run that the bench does not know, which the runner must fail
# The released RTL and bench are the metal ECO's patched copy, and the base's frozen ones run as well.
bench-sim: metal-sources
	SIM_THREADS=$(BENCH_SIM_THREADS) PYTHON=$(PYTHON) tools/bench.sh design.json $(BENCH_SIM_WORK)/base
	SIM_THREADS=$(BENCH_SIM_THREADS) PYTHON=$(PYTHON) tools/bench.sh $(METAL_DIR)/design.json $(BENCH_SIM_WORK)/released
	! SIM_THREADS=$(BENCH_SIM_THREADS) PYTHON=$(PYTHON) tools/bench.sh design.json $(BENCH_SIM_WORK)/unknown +test=unknown

signoff: bench-sim
