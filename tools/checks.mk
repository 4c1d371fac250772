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

# Flat timing on bad constraints of the port unit alone: a shift mode that
# holds scan_en at 1 and a func mode that leaves it free must both fail on
# scan_en. The bad shift mode must fail on nothing else. The bad func mode
# also fails setup, on scan_en's paths at the func period.
FLAT_SCAN_CASE ?= $(CHECKS_BUILD)/bad/flat_scan
flat-timing-scan-cases: $(FLAT_BUILD)/lst_port/$(CHECK_STAGE).v $(FLAT_BUILD)/lst_port/final.spef
	@rm -rf $(FLAT_SCAN_CASE) && mkdir -p $(FLAT_SCAN_CASE)
	@sed -f tests/cases/scan_en_held_in_shift.sed constraints/lst_port.shift.sdc > $(FLAT_SCAN_CASE)/lst_port.shift.sdc
	@sed -f tests/cases/scan_en_free_in_func.sed constraints/lst_port.func.sdc > $(FLAT_SCAN_CASE)/lst_port.func.sdc
	@for mode in shift func; do \
		if FLAT_LEVEL=lst_port FLAT_SDC=$(FLAT_SCAN_CASE)/lst_port.$$mode.sdc MODE=$$mode CORNER=slow STAGE=$(CHECK_STAGE) \
			FLOW_BUILD=$(FLAT_BUILD) REPORT=$(FLAT_SCAN_CASE)/$$mode.rpt $(PNR) scripts/flat_timing.tcl \
			> $(FLAT_SCAN_CASE)/$$mode.log 2>&1; then echo "FAIL flat timing passed the bad $$mode constraints"; exit 1; fi; \
		test $$mode = func || ! grep "^FAIL" $(FLAT_SCAN_CASE)/$$mode.log | grep -v "scan_en" \
			|| { echo "FAIL flat timing failed the bad $$mode constraints on more than scan_en"; exit 1; }; \
		grep "^FAIL .*scan_en" $(FLAT_SCAN_CASE)/$$mode.log || { echo "FAIL flat timing did not name scan_en on the bad $$mode constraints"; exit 1; }; \
	done
	@echo "pass flat timing rejects scan_en held in shift and free in func"
.PHONY: flat-timing-scan-cases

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

# Rising edges of every gated macro clock pin in the workload run against the
# duty of its own enable (scripts/macro_gates.py), on the routed netlists or,
# with MACRO_GATES_DESIGN=rtl, on the RTL with MACRO_GATES_SWAP copies in place
MACRO_GATES_DESIGN ?= netlist
MACRO_GATES_BUILD ?= $(CHECKS_BUILD)/macro_gates
MACRO_GATES_RUN ?= +test=workload +seed=1
MACRO_GATES_BENCH ?= tb/files.f
MACRO_GATES_NETLISTS ?= $(foreach level,lst_top lst_bank lst_port,build/$(level)/$(CHECK_STAGE).v)
MACRO_GATES_RTL ?= $(RTL)
MACRO_GATES_SWAP ?=
MACRO_GATES_PINS := 88

# The tolerance is about 7 edges in the run's 67,850 cycles. Either end of the
# window may part one edge from its enable sample, while a gate that misses
# the 64 cycles of the table clear must still fail.
MACRO_GATES_TOLERANCE ?= 0.0001

MACRO_GATES_SOURCES_netlist = -nospecify $(MACRO_GATES_NETLISTS) $(NETLIST_MODELS) -f $(CHECKS_BUILD)/cells/models.f
MACRO_GATES_SOURCES_rtl = $(filter-out $(addprefix rtl/,$(notdir $(MACRO_GATES_SWAP))),$(MACRO_GATES_RTL)) \
	$(MACRO_GATES_SWAP) $(wildcard models/*.v)
MACRO_GATES_INPUTS_netlist = $(MACRO_GATES_NETLISTS)
MACRO_GATES_INPUTS_rtl = $(MACRO_GATES_SWAP)

# The netlists are read as they stand and never rebuilt from here, so that
# the check never starts a layout run.
.PHONY: macro-gates macro-gates-case
macro-gates: $(if $(filter netlist,$(MACRO_GATES_DESIGN)),$(CHECKS_BUILD)/cells/models.f)
	@case "$(MACRO_GATES_DESIGN)" in netlist|rtl) ;; *) echo "FAIL macro-gates: no design $(MACRO_GATES_DESIGN)"; exit 1;; esac
	@for input in $(MACRO_GATES_INPUTS_$(MACRO_GATES_DESIGN)); do \
		test -s $$input || { echo "FAIL macro-gates: no $$input"; exit 1; }; \
	done
	@rm -rf $(MACRO_GATES_BUILD) && mkdir -p $(MACRO_GATES_BUILD)
	@python3 scripts/macro_gates.py monitor $(MACRO_GATES_BUILD)/monitor.sv --clock $(BENCH_TOP).clk --reset $(BENCH_TOP).rst_n
	$(if $(filter netlist,$(MACRO_GATES_DESIGN)),@python3 scripts/macro_gates.py expected $(MACRO_GATES_BUILD)/expected.txt \
		--top lst_top $(MACRO_GATES_NETLISTS))
	$(call simulate,$(MACRO_GATES_SOURCES_$(MACRO_GATES_DESIGN)) -f $(MACRO_GATES_BENCH) $(MACRO_GATES_BUILD)/monitor.sv \
		$(MACRO_GATES_RUN),$(BENCH_TOP),$(MACRO_GATES_BUILD)/workload.log,"BENCH PASS")
	@python3 scripts/macro_gates.py table $(MACRO_GATES_BUILD)/workload.log --report $(MACRO_GATES_BUILD)/table.txt \
		--pins $(MACRO_GATES_PINS) --tolerance $(MACRO_GATES_TOLERANCE) \
		$(if $(filter netlist,$(MACRO_GATES_DESIGN)),--expected $(MACRO_GATES_BUILD)/expected.txt)

# The check on the RTL with the record RAM's clock gate held open, which must
# fail on the eight record clocks and on no other pin
MACRO_GATES_CASE := $(CHECKS_BUILD)/macro_gates_case
macro-gates-case:
	@rm -rf $(MACRO_GATES_CASE) && mkdir -p $(MACRO_GATES_CASE)/rtl
	@sed -f tests/cases/lst_record_ram_gate_open.sed rtl/lst_record_ram.v > $(MACRO_GATES_CASE)/rtl/lst_record_ram.v
	@if cmp -s rtl/lst_record_ram.v $(MACRO_GATES_CASE)/rtl/lst_record_ram.v; then echo "FAIL the case changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory macro-gates MACRO_GATES_DESIGN=rtl MACRO_GATES_SWAP=$(MACRO_GATES_CASE)/rtl/lst_record_ram.v \
		MACRO_GATES_BUILD=$(MACRO_GATES_CASE)/run > $(MACRO_GATES_CASE)/check.log 2>&1; then \
		echo "FAIL the check passed a record RAM gate held open"; exit 1; fi
	@cat $(MACRO_GATES_CASE)/check.log
	@test "$$(grep -c '^record .* FAIL above duty$$' $(MACRO_GATES_CASE)/run/table.txt)" -eq 8 \
		|| { echo "FAIL the check did not fail on the eight record clocks"; exit 1; }
	@test "$$(grep -c ' FAIL ' $(MACRO_GATES_CASE)/run/table.txt)" -eq 8 \
		|| { echo "FAIL the check failed on other pins too"; exit 1; }
	@echo "pass the check rejects the record RAM clocks held open"

# The check on the RTL with the scan enable of port 3's S2M queue read gate held at 1, a
# survivor of the port unit's mutant check, which must fail on that one read clock
MACRO_GATES_SCAN_CASE := $(CHECKS_BUILD)/macro_gates_scan_case
MACRO_GATES_SCAN_FILES := lst_queue_ram lst_port_s2m lst_port
MACRO_GATES_SCAN_PIN := u_port.g_port[3].u_s2m.u_queue.u_macro.rclk
.PHONY: macro-gates-scan-case
macro-gates-scan-case:
	@rm -rf $(MACRO_GATES_SCAN_CASE) && mkdir -p $(MACRO_GATES_SCAN_CASE)/rtl
	@sed -f tests/cases/lst_s2m_read_gate_scan_stuck.sed rtl/lst_queue_ram.v > $(MACRO_GATES_SCAN_CASE)/rtl/lst_queue_ram.v
	@sed -f tests/cases/lst_s2m_read_gate_scan_stuck_s2m.sed rtl/lst_port_s2m.v > $(MACRO_GATES_SCAN_CASE)/rtl/lst_port_s2m.v
	@sed -f tests/cases/lst_s2m_read_gate_scan_stuck_port.sed rtl/lst_port.v > $(MACRO_GATES_SCAN_CASE)/rtl/lst_port.v
	@for file in $(MACRO_GATES_SCAN_FILES); do \
		if cmp -s rtl/$$file.v $(MACRO_GATES_SCAN_CASE)/rtl/$$file.v; then echo "FAIL the case changed nothing in $$file.v"; exit 1; fi; \
	done
	@if $(MAKE) --no-print-directory macro-gates MACRO_GATES_DESIGN=rtl \
		MACRO_GATES_SWAP="$(patsubst %,$(MACRO_GATES_SCAN_CASE)/rtl/%.v,$(MACRO_GATES_SCAN_FILES))" \
		MACRO_GATES_BUILD=$(MACRO_GATES_SCAN_CASE)/run > $(MACRO_GATES_SCAN_CASE)/check.log 2>&1; then \
		echo "FAIL the check passed a read gate whose scan enable is held at 1"; exit 1; fi
	@grep ' FAIL ' $(MACRO_GATES_SCAN_CASE)/run/table.txt || { echo "FAIL the check failed, but on no pin"; tail -5 $(MACRO_GATES_SCAN_CASE)/check.log; exit 1; }
	@test "$$(grep -c ' FAIL ' $(MACRO_GATES_SCAN_CASE)/run/table.txt)" -eq 1 \
		|| { echo "FAIL the check failed on other pins too"; exit 1; }
	@grep -qF '$(MACRO_GATES_SCAN_PIN) ' $(MACRO_GATES_SCAN_CASE)/run/table.txt \
		&& grep -F '$(MACRO_GATES_SCAN_PIN) ' $(MACRO_GATES_SCAN_CASE)/run/table.txt | grep -q 'FAIL above duty$$' \
		|| { echo "FAIL the check did not fail on port 3's S2M queue read clock"; exit 1; }
	@echo "pass the check rejects port 3's S2M queue read clock with its scan enable held at 1"

# The bench's core reset run on the RTL with a tag macro's write gate that
# misses the table clear, which the wrappers' assertion must stop
GATE_ASSERTION_CASE := $(CHECKS_BUILD)/gate_assertion_case
.PHONY: gate-assertion-case
gate-assertion-case:
	@rm -rf $(GATE_ASSERTION_CASE) && mkdir -p $(GATE_ASSERTION_CASE)/rtl
	@sed -f tests/cases/lst_tag_ram_gate_misses_clear.sed rtl/lst_tag_ram.v > $(GATE_ASSERTION_CASE)/rtl/lst_tag_ram.v
	@if cmp -s rtl/lst_tag_ram.v $(GATE_ASSERTION_CASE)/rtl/lst_tag_ram.v; then echo "FAIL the case changed nothing"; exit 1; fi
	@if $(SIM) sim --threads $(CHECK_THREADS) --seed $(SIM_SEED) --top $(BENCH_TOP) \
		$(filter-out rtl/lst_tag_ram.v,$(RTL)) $(GATE_ASSERTION_CASE)/rtl/lst_tag_ram.v $(wildcard models/*.v) -f tb/files.f \
		+test=core_reset +seed=10 > $(GATE_ASSERTION_CASE)/run.log 2>&1; then \
		echo "FAIL the run passed with a write gate that misses the table clear"; exit 1; fi
	@grep -m 1 "write clock gate shut while the macro's write enable is high" $(GATE_ASSERTION_CASE)/run.log \
		|| { echo "FAIL the run failed, but not on the gate assertion"; exit 1; }
	@echo "pass the gate assertion stops a write gate that misses the table clear"

# The bench's core reset run on the RTL with port 2's Req credit input register out of reset, so
# that it keeps a credit of the reset's second cycle, which the credit reset at the end of the run
# must find
RESET_CREDIT_CASE := $(CHECKS_BUILD)/reset_credit_case
RESET_CREDIT_SWAP := lst_port_m2s lst_port
.PHONY: reset-credit-case
reset-credit-case:
	@rm -rf $(RESET_CREDIT_CASE) && mkdir -p $(RESET_CREDIT_CASE)/rtl
	@sed -f tests/cases/lst_port_req_credit_held.sed rtl/lst_port_m2s.v > $(RESET_CREDIT_CASE)/rtl/lst_port_m2s.v
	@sed -f tests/cases/lst_port_req_credit_held_port.sed rtl/lst_port.v > $(RESET_CREDIT_CASE)/rtl/lst_port.v
	@for file in $(RESET_CREDIT_SWAP); do \
		if cmp -s rtl/$$file.v $(RESET_CREDIT_CASE)/rtl/$$file.v; then echo "FAIL the case changed nothing in $$file.v"; exit 1; fi; \
	done
	@if $(SIM) sim --threads $(CHECK_THREADS) --seed $(SIM_SEED) --top $(BENCH_TOP) \
		$(filter-out $(patsubst %,rtl/%.v,$(RESET_CREDIT_SWAP)),$(RTL)) $(patsubst %,$(RESET_CREDIT_CASE)/rtl/%.v,$(RESET_CREDIT_SWAP)) \
		$(wildcard models/*.v) -f tb/files.f +test=core_reset +seed=10 > $(RESET_CREDIT_CASE)/run.log 2>&1; then \
		echo "FAIL the run passed with a credit register held through reset"; exit 1; fi
	@grep -m 1 "port 2 sent a Req without a credit" $(RESET_CREDIT_CASE)/run.log \
		|| { echo "FAIL the run failed, but not on port 2's credits"; exit 1; }
	@echo "pass the credit reset finds a credit register held through reset"
