# Own checks on open tools, and the cell models for the simulator runs

CHECKS_BUILD ?= build/checks
CHECK_STAGE ?= final
.PHONY: slvt spares stepping-layers m2s-latency checks

# Kit cell models, with LVT and SLVT copies
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells behave
# the same, so each model file is copied under build/ with the suffix renamed.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v))
NETLIST_MODELS := $(filter-out models/icg_cell.v,$(wildcard models/*.v))

$(CHECKS_BUILD)/cells/models.f: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(KIT_VERILOG)"; exit 1; }
	@mkdir -p $(dir $@)
	@for model in $(KIT_CELL_MODELS); do \
		echo $$model; \
		for flavour in L SL; do \
			copy=$(dir $@)$$(basename $$model .v)_$$flavour.v; \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
			echo $$copy; \
		done; \
	done > $@

# SLVT share of each level
SLVT_LIMIT := 32
SLVT_NETLISTS ?= $(foreach level,$(LEVELS),$(level) build/$(level)/$(CHECK_STAGE).v)
slvt: $(filter %.v,$(SLVT_NETLISTS))
	@tclsh scripts/slvt_share.tcl $(SLVT_LIMIT) $(SLVT_NETLISTS)

# Spare share, reach and clocks of each level
SPARE_DEFS ?= $(foreach level,$(LEVELS),$(level) build/$(level)/$(CHECK_STAGE).def)
spares: $(filter %.def,$(SPARE_DEFS)) $(foreach part,lst_bank lst_port,build/$(part)/views/$(part).lef)
	@status=0; \
	set -- $(SPARE_DEFS); \
	while [ $$# -ge 2 ]; do \
		LEVEL=$$1 DEF=$$2 FLOW_BUILD=build openroad -exit -no_init -no_splash scripts/spare_check.tcl \
			> $(CHECKS_BUILD)/spares.$$1.log 2>&1 || status=1; \
		grep -h "^$$1: \|^FAIL" $(CHECKS_BUILD)/spares.$$1.log || { echo "FAIL $$1: no figures"; status=1; }; \
		shift 2; \
	done; \
	exit $$status

# Device and local-interconnect layers of each level, A0 against B0
STEPPING_B0_BUILD ?= build/b0
STEPPING_PAIRS ?= $(foreach level,$(LEVELS),build/$(level)/final.gds $(STEPPING_B0_BUILD)/$(level)/final.gds)
stepping-layers: $(STEPPING_PAIRS)
	@status=0; \
	set -- $(STEPPING_PAIRS); \
	while [ $$# -ge 2 ]; do \
		echo "$$1 against $$2"; \
		python3 scripts/gds_layers.py $$1 $$2 | grep -v "^same" || status=1; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; \
		shift 2; \
	done; \
	exit $$status

# Request in to M2S Req out, from the workload run of the four-state check
LATENCY_LIMIT := 13
DEFAULT_LATENCY_LOG := $(CHECKS_BUILD)/four_state/rtl/workload.log
LATENCY_LOG ?= $(DEFAULT_LATENCY_LOG)
m2s-latency: $(if $(filter $(DEFAULT_LATENCY_LOG),$(LATENCY_LOG)),four-state)
	@tclsh scripts/bench_figure.tcl $(LATENCY_LOG) req_to_m2s_cycles $(LATENCY_LIMIT)

# Every own check, one after the other
CHECK_STEPS := four-state m2s-latency slvt spares $(foreach level,$(LEVELS),scan-$(level)) four-state-netlist flat-timing stepping-layers
checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
