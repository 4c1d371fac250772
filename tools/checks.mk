# Own checks that run the simulator or the layout tool

CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 4

# Netlists of the final stage by default, while CI asks for the placed ones
CHECK_STAGE ?= final
.PHONY: four-state four-state-netlist $(foreach level,$(LEVELS),scan-$(level))

# $(call simulate,SOURCES AND OPTIONS,TOP,LOG,PASS LINE,FORBIDDEN TEXT)
define simulate
	@mkdir -p $(dir $(3))
	@$(SIM) sim --threads $(CHECK_THREADS) --seed $(SIM_SEED) --top $(2) $(1) > $(3) 2>&1; \
		tclsh scripts/bench_log.tcl $(3) $$? $(4) $(5)
endef

# Scan shift through every chain of a level
SCAN_NETLISTS_lst_bank ?= build/lst_bank/$(CHECK_STAGE).v
SCAN_NETLISTS_lst_port ?= build/lst_port/$(CHECK_STAGE).v
SCAN_NETLISTS_lst_top ?= $(foreach level,lst_top lst_bank lst_port,build/$(level)/$(CHECK_STAGE).v)
SCAN_CHAINS_lst_bank := 4
SCAN_CHAINS_lst_port := 4
SCAN_CHAINS_lst_top := 24
SCAN_DEFINES_lst_top := +define+SCAN_RING_CLOCK

define scan_rules
scan-$(1): $(CHECKS_BUILD)/cells/models.f $$(SCAN_NETLISTS_$(1))
	@mkdir -p $(CHECKS_BUILD)/scan/$(1)
	@tclsh scripts/scan_chains.tcl $(1) $(CHECKS_BUILD)/scan/$(1)/chains.txt $(CHECKS_BUILD)/scan/$(1)/chains.args \
		$$(SCAN_NETLISTS_$(1)); \
	traced=$$$$?; \
	$(SIM) sim -nospecify --threads $(CHECK_THREADS) --seed $(SIM_SEED) --top scan_shift_tb \
		+define+SCAN_DUT=$(1) +define+SCAN_CHAINS=$(SCAN_CHAINS_$(1)) $(SCAN_DEFINES_$(1)) \
		tests/scan/scan_shift_tb.sv $$(SCAN_NETLISTS_$(1)) $$(NETLIST_MODELS) -f $(CHECKS_BUILD)/cells/models.f \
		-f $(CHECKS_BUILD)/scan/$(1)/chains.args > $(CHECKS_BUILD)/scan/$(1)/shift.log 2>&1; \
	tclsh scripts/bench_log.tcl $(CHECKS_BUILD)/scan/$(1)/shift.log $$$$? "SCAN PASS" && test $$$$traced -eq 0
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# Workload run in four states, which fails on any control output unknown after reset
FOUR_STATE_RUN ?= +test=workload +seed=1
FOUR_STATE_FORBIDDEN := "unknown control output" "unknown at ring edge"
FOUR_STATE_BENCH ?= tb/files.f

# A changed copy of an RTL file replaces the file of the same name
FOUR_STATE_SWAP ?=
FOUR_STATE_RTL = $(filter-out $(addprefix rtl/,$(notdir $(FOUR_STATE_SWAP))),$(RTL)) $(FOUR_STATE_SWAP)
four-state:
	$(call simulate,$(FOUR_STATE_RTL) $(wildcard models/*.v) -f $(FOUR_STATE_BENCH) $(FOUR_STATE_RUN),$(BENCH_TOP),$(CHECKS_BUILD)/four_state/rtl/workload.log,"BENCH PASS",$(FOUR_STATE_FORBIDDEN))

FOUR_STATE_NETLISTS ?= $(foreach level,lst_top lst_bank lst_port,build/$(level)/$(CHECK_STAGE).v)
four-state-netlist: $(CHECKS_BUILD)/cells/models.f $(FOUR_STATE_NETLISTS)
	$(call simulate,-nospecify $(FOUR_STATE_NETLISTS) $(NETLIST_MODELS) -f $(CHECKS_BUILD)/cells/models.f -f $(FOUR_STATE_BENCH) $(FOUR_STATE_RUN),$(BENCH_TOP),$(CHECKS_BUILD)/four_state/netlist/workload.log,"BENCH PASS",$(FOUR_STATE_FORBIDDEN))

# Flat timing of the top with its partitions, each mode at both corners, one
# session a corner
FLAT_BUILD ?= build
FLAT_RUNS := func.slow func.fast shift.slow shift.fast
FLAT_INPUTS = $(foreach level,$(LEVELS),$(FLAT_BUILD)/$(level)/$(CHECK_STAGE).v $(FLAT_BUILD)/$(level)/final.spef)
.PHONY: flat-timing
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS_BUILD)/flat
	@status=0; \
	for run in $(FLAT_RUNS); do \
		mode=$${run%.*}; corner=$${run#*.}; \
		MODE=$$mode CORNER=$$corner STAGE=$(CHECK_STAGE) FLOW_BUILD=$(FLAT_BUILD) REPORT=$(CHECKS_BUILD)/flat/$$run.rpt \
			$(PNR) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat/$$run.log 2>&1 || status=1; \
		grep -h "^$$mode $$corner: \|^FAIL" $(CHECKS_BUILD)/flat/$$run.log || { echo "FAIL $$run: no figures"; status=1; }; \
	done; \
	exit $$status

# The partitions' timing views against their netlists at the top: each mode
# and corner timed twice, with the same parasitics and one fixed reference
# register, and compared pin by pin (scripts/boundary_compare.py). The views
# run of a mode and corner writes the reference that its netlists run reads.
BOUNDARY_BUILD ?= build
BOUNDARY_OUT ?= $(CHECKS_BUILD)/boundary
BOUNDARY_LIMIT ?= 2.0
BOUNDARY_REPORT_PINS ?=
BOUNDARY_INPUTS = $(foreach level,$(LEVELS),$(BOUNDARY_BUILD)/$(level)/final.v $(BOUNDARY_BUILD)/$(level)/final.spef) \
	$(foreach part,$(PARTITIONS),$(foreach corner,slow fast,$(BOUNDARY_BUILD)/$(part)/views/$(part).$(corner).lib))
.PHONY: boundary-timing
boundary-timing: $(BOUNDARY_INPUTS)
	@rm -rf $(BOUNDARY_OUT) && mkdir -p $(BOUNDARY_OUT)
	@for run in func.slow func.fast shift.slow shift.fast; do \
		mode=$${run%.*}; corner=$${run#*.}; \
		for view in views netlists; do \
			MODE=$$mode CORNER=$$corner VIEW=$$view FLOW_BUILD=$(BOUNDARY_BUILD) OUT=$(BOUNDARY_OUT)/$$run.$$view \
				REFERENCE=$(BOUNDARY_OUT)/$$run.reference REPORT_PINS="$(BOUNDARY_REPORT_PINS)" \
				$(PNR) scripts/boundary_timing.tcl > $(BOUNDARY_OUT)/$$run.$$view.log 2>&1 \
				|| { tail -5 $(BOUNDARY_OUT)/$$run.$$view.log; exit 1; }; \
		done; \
	done
	@python3 scripts/boundary_compare.py $(BOUNDARY_OUT) --limit $(BOUNDARY_LIMIT) | tee $(BOUNDARY_OUT)/compare.txt; \
		exit $${PIPESTATUS[0]}
