# Simulator runs of the project's own checks

CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 4
.PHONY: four-state four-state-netlist $(foreach level,$(LEVELS),scan-$(level))

# $(call simulate,SOURCES AND OPTIONS,TOP,LOG,PASS LINE,FORBIDDEN TEXT)
define simulate
	@mkdir -p $(dir $(3))
	@$(SIM) sim --threads $(CHECK_THREADS) --seed $(SIM_SEED) --top $(2) $(1) > $(3) 2>&1; \
		tclsh scripts/bench_log.tcl $(3) $$? $(4) $(5)
endef

# Scan shift through every chain of a placed level
SCAN_NETLISTS_lst_bank ?= build/lst_bank/place.v
SCAN_NETLISTS_lst_port ?= build/lst_port/place.v
SCAN_NETLISTS_lst_top ?= build/lst_top/place.v build/lst_bank/place.v build/lst_port/place.v
SCAN_CHAINS_lst_bank := 4
SCAN_CHAINS_lst_port := 4
SCAN_CHAINS_lst_top := 24
SCAN_DEFINES_lst_top := +define+SCAN_RING_CLOCK

define scan_rules
scan-$(1): $(CHECKS_BUILD)/cells/models.f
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

# Workload run in four states; no control output may be unknown once reset has acted
FOUR_STATE_RUN ?= +test=workload +seed=1
FOUR_STATE_FORBIDDEN := "unknown control output" "unknown at ring edge"

# A changed copy of an RTL file replaces the file of the same name
FOUR_STATE_SWAP ?=
FOUR_STATE_RTL = $(filter-out $(addprefix rtl/,$(notdir $(FOUR_STATE_SWAP))),$(RTL)) $(FOUR_STATE_SWAP)
four-state:
	$(call simulate,$(FOUR_STATE_RTL) $(wildcard models/*.v) -f tb/files.f $(FOUR_STATE_RUN),$(BENCH_TOP),$(CHECKS_BUILD)/four_state/rtl/workload.log,"BENCH PASS",$(FOUR_STATE_FORBIDDEN))

FOUR_STATE_NETLISTS ?= build/lst_top/place.v build/lst_bank/place.v build/lst_port/place.v
four-state-netlist: $(CHECKS_BUILD)/cells/models.f
	$(call simulate,-nospecify $(FOUR_STATE_NETLISTS) $(NETLIST_MODELS) -f $(CHECKS_BUILD)/cells/models.f -f tb/files.f $(FOUR_STATE_RUN),$(BENCH_TOP),$(CHECKS_BUILD)/four_state/netlist/workload.log,"BENCH PASS",$(FOUR_STATE_FORBIDDEN))
