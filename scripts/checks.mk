# Own checks on open tools, and the cell models for the simulator runs

CHECKS_BUILD ?= build/checks
CHECK_STAGE ?= final
.PHONY: slvt spares cell-classes stepping-layers m2s-latency checks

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

# Placed cells of each level by class, against the synthesized netlist
CELL_CLASS_INPUTS ?= $(foreach level,$(LEVELS),$(level) build/$(level)/$(CHECK_STAGE).odb build/$(level)/synth/$(level).v)
cell-classes:
	@mkdir -p $(CHECKS_BUILD)/classes
	@status=0; \
	set -- $(CELL_CLASS_INPUTS); \
	while [ $$# -ge 3 ]; do \
		LEVEL=$$1 DB=$$2 NETLIST=$$3 REPORT=$(CHECKS_BUILD)/classes/$$1.txt \
			$(PNR) scripts/cell_classes.tcl > $(CHECKS_BUILD)/classes/$$1.log 2>&1 || status=1; \
		grep -h -A 16 "^$$1 class\|^FAIL\|^Error" $(CHECKS_BUILD)/classes/$$1.log || { echo "FAIL $$1: no table"; status=1; }; \
		shift 3; \
	done; \
	exit $$status

# Device and local-interconnect layers and cell placement of each level, A0
# against B0. The layer list comes from the kit's layer properties.
STEPPING_B0_BUILD ?= build/b0
STEPPING_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
STEPPING_PAIRS ?= $(foreach level,$(LEVELS),build/$(level)/final.gds $(STEPPING_B0_BUILD)/$(level)/final.gds)
stepping-layers: $(STEPPING_PAIRS)
	@mkdir -p $(CHECKS_BUILD)/stepping
	@status=0; \
	set -- $(STEPPING_PAIRS); \
	while [ $$# -ge 2 ]; do \
		report=$(CHECKS_BUILD)/stepping/$$(basename $$(dirname $$1)).txt; \
		echo "$$1 against $$2" | tee $$report; \
		python3 scripts/gds_layers.py $(STEPPING_LAYERS) $$1 $$2 >> $$report 2>&1 || status=1; \
		grep -v "^same" $$report | tail -n +2; \
		shift 2; \
	done; \
	exit $$status

# The comparison on two copies of the A0 bank made by a committed recipe: one
# with new metal wires, which must pass, and one with a cell moved by four
# sites, which must fail
stepping-layers-cases: build/lst_bank/final.gds
	@mkdir -p $(CHECKS_BUILD)/stepping
	@python3 tests/cases/gds_variants.py $< $(CHECKS_BUILD)/stepping/cases > /dev/null
	@python3 scripts/gds_layers.py $(STEPPING_LAYERS) $< $(CHECKS_BUILD)/stepping/cases/metal_only.gds \
		> $(CHECKS_BUILD)/stepping/metal_only.txt 2>&1 \
		|| { echo "FAIL the metal-only copy does not compare equal"; grep -v "^same" $(CHECKS_BUILD)/stepping/metal_only.txt; exit 1; }
	@if python3 scripts/gds_layers.py $(STEPPING_LAYERS) $< $(CHECKS_BUILD)/stepping/cases/moved_cell.gds \
		> $(CHECKS_BUILD)/stepping/moved_cell.txt 2>&1; then echo "FAIL the copy with a moved cell compares equal"; exit 1; fi
	@grep -v "^same" $(CHECKS_BUILD)/stepping/moved_cell.txt
	@echo "pass metal-only copy equal, moved cell found"
.PHONY: stepping-layers-cases

# Request in to M2S Req out, from the workload run of the four-state check
LATENCY_LIMIT := 13
DEFAULT_LATENCY_LOG := $(CHECKS_BUILD)/four_state/rtl/workload.log
LATENCY_LOG ?= $(DEFAULT_LATENCY_LOG)
m2s-latency: $(if $(filter $(DEFAULT_LATENCY_LOG),$(LATENCY_LOG)),four-state)
	@tclsh scripts/bench_figure.tcl $(LATENCY_LOG) req_to_m2s_cycles $(LATENCY_LIMIT)

# Every own check, one after the other
CHECK_STEPS := four-state m2s-latency slvt spares cell-classes $(foreach level,$(LEVELS),scan-$(level)) four-state-netlist macro-gates flat-timing boundary-timing stepping-layers ir-lst_top
checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same checks on B0: its patched sources and bench, and its routed
# netlists and layouts. Cell classes and the layer comparison are left out,
# since B0 adds, removes and moves no cell and stepping-layers already reads
# both steppings.
B0_CHECK_LAYOUT = $(B0_BUILD)
CHECK_STEPS_B0 := four-state m2s-latency slvt spares $(foreach level,$(LEVELS),scan-$(level)) four-state-netlist macro-gates flat-timing boundary-timing ir-lst_top_b0
B0_CHECK_VARS = CHECKS_BUILD=$(CHECKS_BUILD)/b0 \
	FOUR_STATE_RTL="$(B0_RTL_lst_top)" FOUR_STATE_BENCH=$(B0_CHECK_LAYOUT)/tb/files.f \
	FOUR_STATE_NETLISTS="$(foreach level,lst_top lst_bank lst_port,$(B0_CHECK_LAYOUT)/$(level)/$(CHECK_STAGE).v)" \
	MACRO_GATES_NETLISTS="$(foreach level,lst_top lst_bank lst_port,$(B0_CHECK_LAYOUT)/$(level)/$(CHECK_STAGE).v)" \
	MACRO_GATES_BENCH=$(B0_CHECK_LAYOUT)/tb/files.f \
	SLVT_NETLISTS="$(foreach level,$(LEVELS),$(level) $(B0_CHECK_LAYOUT)/$(level)/$(CHECK_STAGE).v)" \
	SPARE_DEFS="$(foreach level,$(LEVELS),$(level) $(B0_CHECK_LAYOUT)/$(level)/$(CHECK_STAGE).def)" \
	SCAN_NETLISTS_lst_bank=$(B0_CHECK_LAYOUT)/lst_bank/$(CHECK_STAGE).v \
	SCAN_NETLISTS_lst_port=$(B0_CHECK_LAYOUT)/lst_port/$(CHECK_STAGE).v \
	SCAN_NETLISTS_lst_top="$(foreach level,lst_top lst_bank lst_port,$(B0_CHECK_LAYOUT)/$(level)/$(CHECK_STAGE).v)" \
	FLAT_BUILD=$(B0_CHECK_LAYOUT) BOUNDARY_BUILD=$(B0_CHECK_LAYOUT)

checks-b0: b0
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS_B0); do \
		echo "== B0 $$step"; \
		if $(MAKE) --no-print-directory $$step $(B0_CHECK_VARS); then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== B0 $$step FAILED"; fi; \
	done; \
	echo "B0: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
.PHONY: checks-b0

# The view comparison on a copy of the layouts whose port unit fast view reads
# the hold of one CXL input 5 ps better than the netlist, which must fail
BOUNDARY_CASE := $(CHECKS_BUILD)/bad/boundary
BOUNDARY_CASE_PIN := cxl_drs_data[2]
boundary-timing-cases: $(foreach level,$(LEVELS),build/$(level)/final.v build/$(level)/final.spef)
	@rm -rf $(BOUNDARY_CASE) && mkdir -p $(foreach level,$(LEVELS),$(BOUNDARY_CASE)/$(level)/views)
	@for level in $(LEVELS); do \
		ln -s $(CURDIR)/build/$$level/final.v $(CURDIR)/build/$$level/final.spef $(BOUNDARY_CASE)/$$level/; \
	done
	@for part in $(PARTITIONS); do \
		for view in slow.lib fast.lib constants; do ln -s $(CURDIR)/build/$$part/views/$$part.$$view $(BOUNDARY_CASE)/$$part/views/; done; \
	done
	@rm $(BOUNDARY_CASE)/lst_port/views/lst_port.fast.lib
	@python3 tests/cases/view_hold_relaxed.py build/lst_port/views/lst_port.fast.lib '$(BOUNDARY_CASE_PIN)' 5 \
		$(BOUNDARY_CASE)/lst_port/views/lst_port.fast.lib
	@if $(MAKE) --no-print-directory boundary-timing BOUNDARY_BUILD=$(BOUNDARY_CASE) BOUNDARY_OUT=$(BOUNDARY_CASE)/out \
		> $(BOUNDARY_CASE)/out.log 2>&1; then echo "FAIL the comparison passed a view 5 ps off"; exit 1; fi
	@grep "^FAIL" $(BOUNDARY_CASE)/out.log
	@echo "pass the comparison rejects the relaxed view"
.PHONY: boundary-timing-cases
