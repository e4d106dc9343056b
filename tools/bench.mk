# Top-level bench in the team's simulator

BENCH_SIM_WORK = $(XDB_BUILD)/bench-sim
BENCH_SIM_THREADS ?= 4

.PHONY: bench-sim

# Run every bench run of the top, then a run that the bench does not know, which the runner must fail
bench-sim:
	SIM_THREADS=$(BENCH_SIM_THREADS) PYTHON=$(PYTHON) tools/bench.sh design.json $(BENCH_SIM_WORK)
	! SIM_THREADS=$(BENCH_SIM_THREADS) PYTHON=$(PYTHON) tools/bench.sh design.json $(BENCH_SIM_WORK)/unknown +test=unknown

signoff: bench-sim
