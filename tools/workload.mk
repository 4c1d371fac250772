# Workload run over several seeds in the simulator, with every bank's idle lookup slots counted

WORKLOAD_SEEDS ?= 1 2 3 4 5 6 7 8
WORKLOAD_BUILD ?= build/workload
WORKLOAD_ARGS ?=
IDLE_BENCH = $(RTL) $(wildcard models/*.v) -f tb/files.f tb/lst_idle_tb.sv
.PHONY: workload-seeds workload-seeds-case

# Fails when a seed misses 1,969 lines per kcycle or the seeds spread over more than 0.5%
workload-seeds:
	@mkdir -p $(WORKLOAD_BUILD)
	@status=0; \
	for seed in $(WORKLOAD_SEEDS); do \
		$(SIM) sim --threads 1 --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --top lst_idle_tb $(IDLE_BENCH) \
			+test=workload +seed=$$seed $(WORKLOAD_ARGS) > $(WORKLOAD_BUILD)/seed$$seed.log 2>&1 || status=1; \
	done; \
	tclsh tb/idle_table.tcl $(foreach seed,$(WORKLOAD_SEEDS),$(WORKLOAD_BUILD)/seed$(seed).log) && test $$status -eq 0

# The table on a log whose seed misses the floor, which must fail
workload-seeds-case:
	@if tclsh tb/idle_table.tcl tests/cases/workload_seed_low.log; then echo "FAIL the low seed passed"; exit 1; fi
	@echo "pass the low seed fails"
