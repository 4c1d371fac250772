# Tumbes-LST build: synthesis, layout, equivalence and sign-off per level

SHELL := bash
.DELETE_ON_ERROR:
.PHONY: FORCE all ci bench signoff help

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVELS := lst_bank lst_port lst_top
RTL := $(sort $(wildcard rtl/*.v))
RTL_lst_bank := $(filter-out rtl/lst_port% rtl/lst_top%,$(RTL))
RTL_lst_port := $(filter-out rtl/lst_bank% rtl/lst_top%,$(RTL))
RTL_lst_top := $(RTL)
SIGNOFF_JOBS ?= 8
SIGNOFF := signoff

# Set to a folder to have each fresh netlist touch NOTIFY_DIR/synth.LEVEL
NOTIFY_DIR ?=

all: $(foreach level,$(LEVELS),synth-$(level))

help:
	@echo "per level: synth-L lec-L design-L early-L signoff-L (L in $(LEVELS))"
	@echo "also: bench model ci signoff, and the layout stages of flow/flow.mk"

FORCE:

# $(call fingerprint,STAMP,FILES): STAMP holds the hashes of FILES and of the
# tools, and is rewritten only when they change, so that a stage depending on
# it is redone for a change of content and not of date.
define fingerprint
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(TOOL_VERSIONS)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tools/checks.mk
-include scripts/checks.mk
-include eco/b0.mk
-include tools/b0.mk
-include tools/workload.mk

# Sign-off checks without a layout, run by CI at every landing. Mutants and
# coverage take most of a level's time: make ci MUTANTS=0 COVERAGE=0 leaves them out.
MUTANTS ?= 1
COVERAGE ?= 1
DESIGN_CHECKS := lock,design,bench$(if $(filter 1,$(COVERAGE)),$(comma)coverage)$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

# What a whole sign-off run reads; flow/flow.mk has the rules that make them.
# SIGNOFF_LAYOUT=FOLDER judges a copy of a level's build folder instead, and
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_LAYOUT ?=
SIGNOFF_FLAGS ?=
$(foreach level,$(LEVELS),$(eval SIGNOFF_INPUTS_$(level) ?= build/$(level)/synth/$(level).v build/$(level)/final.def build/$(level)/final.gds))

# Early checks read the placed bank and the other levels' netlists
EARLY_lst_bank ?= build/lst_bank/place.def
EARLY_lst_port ?= build/lst_port/synth/lst_port.v
EARLY_lst_top ?= build/lst_top/synth/lst_top.v

# Stages per level
define level_rules
build/$(1)/synth/inputs.sha256: FORCE
	$$(call fingerprint,$$@,$$(RTL_$(1)) tools/synth.tcl constraints/$(1).func.sdc $$(wildcard constraints/$(1).reserve.sdc))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	$$(call synthesize,$(1),$$(RTL_$(1)))
	@cat build/$(1)/synth/summary.txt
	$$(if $$(NOTIFY_DIR),mkdir -p $$(NOTIFY_DIR) && touch $$(NOTIFY_DIR)/synth.$(1))

synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/lec/synth.sha256: FORCE build/$(1)/synth/$(1).v
	$$(call fingerprint,$$@,build/$(1)/synth/$(1).v $$(RTL_$(1)) $$(LEC_SCRIPTS))

build/$(1)/lec/synth.pass: build/$(1)/lec/synth.sha256
	$$(call equivalence,$(1),build/$(1)/synth/$(1).v,build/$(1)/synth/stages,build/$(1)/lec/synth,,$$(RTL_$(1)))
	touch $$@

lec-$(1): build/$(1)/lec/synth.pass

design-$(1):
	$$(SIGNOFF) run -j $$(SIGNOFF_JOBS) signoff/$(1).toml --only $$(DESIGN_CHECKS)

early-$(1): $$(EARLY_$(1))
	$$(SIGNOFF) run -j $$(SIGNOFF_JOBS) signoff/$(1).toml --early $$(EARLY_$(1))

signoff-$(1): $$(if $$(SIGNOFF_LAYOUT),,$$(SIGNOFF_INPUTS_$(1)))
	$$(SIGNOFF) run -j $$(SIGNOFF_JOBS) signoff/$(1).toml $$(if $$(SIGNOFF_LAYOUT),-D layout=$$(SIGNOFF_LAYOUT)) $$(SIGNOFF_FLAGS)

clean-$(1):
	rm -rf build/$(1) build/signoff/$(1) build/signoff/$(1).early

.PHONY: synth-$(1) lec-$(1) design-$(1) early-$(1) signoff-$(1) clean-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The placed bank's netlist against the RTL, with the scan chains cut off
build/lst_bank/lec/place.sha256: FORCE build/lst_bank/place.v build/lst_bank/synth/lst_bank.v
	$(call fingerprint,$@,build/lst_bank/place.v $(RTL_lst_bank) $(LEC_SCRIPTS))

build/lst_bank/lec/place.pass: build/lst_bank/lec/place.sha256
	$(call equivalence,lst_bank,build/lst_bank/place.v,build/lst_bank/synth/stages,build/lst_bank/lec/place,scan_out,$(RTL_lst_bank))
	touch $@

lec-lst_bank-place: build/lst_bank/lec/place.pass
.PHONY: lec-lst_bank-place

# B0 trial on a copy of the routed A0 bank: the allocate reserve before and
# after the stepping's edits, with the reserve constraint left out
B0_TRIAL := build/lst_bank/b0_trial
b0-trial: build/lst_bank/route.odb
	@rm -rf $(B0_TRIAL) && mkdir -p $(B0_TRIAL)/lst_bank/logs
	@cp build/lst_bank/route.odb $(B0_TRIAL)/lst_bank/route.odb
	@echo "lst_bank: B0 edits on a copy of route.odb"
	@$(call stage_env,lst_bank) FLOW_BUILD=$(B0_TRIAL) RESERVE_SDC= ECO_EDITS=eco/lst_bank_b0_prefetch.tcl \
		$(PNR) flow/lst_bank/eco.tcl > $(B0_TRIAL)/lst_bank/logs/eco.log 2>&1 \
		|| { tail -20 $(B0_TRIAL)/lst_bank/logs/eco.log; exit 1; }
	@for stage in route eco; do \
		$(call stage_env,lst_bank) FLOW_BUILD=$(B0_TRIAL) RESERVE_SDC= STAGE=$$stage \
			$(PNR) flow/stages/reserve.tcl > $(B0_TRIAL)/lst_bank/logs/reserve.$$stage.log 2>&1 \
			|| { tail -20 $(B0_TRIAL)/lst_bank/logs/reserve.$$stage.log; exit 1; }; \
		grep -h reserve_ps $(B0_TRIAL)/lst_bank/reports/$$stage.reserve.summary | sed "s/^/$$stage /"; \
	done
.PHONY: b0-trial

# Bench on the simulator
BENCH_TOP ?= lst_tb
BENCH_RUNS ?= tb/runs.txt
bench:
	$(call bench,$(RTL) $(wildcard models/*.v) -f tb/files.f,$(BENCH_RUNS),$(BENCH_TOP),build/bench)

# Every level from scratch to a whole sign-off run, partitions first, one at
# a time, then the project's own checks
signoff:
	@failed=""; for step in $(foreach level,$(LEVELS),signoff-$(level)) $(foreach level,$(LEVELS),signoff-b0-$(level)) checks checks-b0; do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The B0 stepping of each level, judged after the A0 runs that it starts from
define b0_signoff
signoff-b0-$(1): b0-sources b0-$(1) b0-synth-$(1)
	$$(SIGNOFF) run -j $$(SIGNOFF_JOBS) signoff/$(1)_b0.toml $$(SIGNOFF_FLAGS)
.PHONY: signoff-b0-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call b0_signoff,$(level))))

# CI runs its steps in two lanes side by side, each step of a lane after the
# one before, each into build/ci/STEP.log. The summary counts every step
# whatever the others gave. Only the bank is placed, so the own checks read
# placed netlists.
CI_BUILD := build/ci
CI_LANES := design bank
CI_STEPS_design := design-lst_top design-lst_port
CI_STEPS_bank := place-lst_bank lec-lst_bank-place check-lst_bank scan-lst_bank early-lst_bank \
	bench four-state early-lst_port early-lst_top design-lst_bank
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))

# Threads of each lane, 15 cores in all. A sign-off run counts each simulator
# build as four of its cores, and starts another job only while it uses fewer
# than its -j. With 9 the three builds of a level (bench, coverage, mutants)
# start together, and with 6 two of them do. These builds take most of a
# level's time, because each spends minutes on one large file.
CI_THREADS_design := SIGNOFF_JOBS=9
CI_THREADS_bank := SIGNOFF_JOBS=6 SYNTH_THREADS=4 LEC_THREADS=4 CHECK_THREADS=4 SIM_THREADS=4

# Lines of a step's log that CI prints when the step ends
CI_VERDICT := ^(PASS|FAIL|OPEN|N/A|SIGNOFF|pass)[[:space:]]|^[[:space:]]+note:

ci:
	@rm -rf $(CI_BUILD) && mkdir -p $(CI_BUILD)
	@start=$$(date +%s); \
	$(foreach lane,$(CI_LANES),$(MAKE) --no-print-directory ci-lane-$(lane) & ) wait; \
	passed=0; failed=0; \
	echo "== summary"; \
	for step in $(CI_STEPS); do \
		status=; seconds=; \
		read -r status seconds 2> /dev/null < $(CI_BUILD)/$$step.status; \
		if [ "$$status" = 0 ]; then passed=$$((passed + 1)); verdict=pass; \
		else failed=$$((failed + 1)); verdict=FAIL; fi; \
		printf '%-4s  %-20s %5s s\n' $$verdict $$step "$${seconds:-?}"; \
	done; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One lane alone, as make ci-lane-bank. A step without verdict lines shows
# the end of its log instead. Each step's lines go out in one piece, so that
# the lanes don't mix them.
$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@mkdir -p $(CI_BUILD)
	@for step in $(CI_STEPS_$*); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step CHECK_STAGE=place $(CI_THREADS_$*) > $(CI_BUILD)/$$step.log 2>&1; \
		status=$$?; \
		echo "$$status $$(( $$(date +%s) - start ))" > $(CI_BUILD)/$$step.status; \
		if [ $$status -eq 0 ]; then lines=3; echo "== $$step passed"; \
		else lines=15; echo "== $$step FAILED, see $(CI_BUILD)/$$step.log"; fi > $(CI_BUILD)/$$step.verdict; \
		grep -E '$(CI_VERDICT)' $(CI_BUILD)/$$step.log >> $(CI_BUILD)/$$step.verdict \
			|| tail -n $$lines $(CI_BUILD)/$$step.log >> $(CI_BUILD)/$$step.verdict; \
		cat $(CI_BUILD)/$$step.verdict; \
	done
.PHONY: $(addprefix ci-lane-,$(CI_LANES))

# Hand-off views of both steppings, one folder a stepping and level: GDS, LEF
# and Liberty (the partitions, and the top as a block of the chip), the routed
# netlist, SPEF under each corner's name, the SDC of each mode, and the
# stepping layer comparison. The kit has one extraction rule file, so the
# three SPEF files of a level are one extraction.
HANDOFF := build/handoff
HANDOFF_VIEWS := lef slow.lib typical.lib fast.lib
HANDOFF_BUILD_A0 := $(FLOW_BUILD)
HANDOFF_BUILD_B0 := $(B0_BUILD)

# The top's own views, as a block of the chip
$(eval $(call partition_views,lst_top))

# $(call handoff_level,STEPPING,LEVEL)
define handoff_level
handoff-$(1)-$(2): $(HANDOFF_BUILD_$(1))/$(2)/final.gds $(HANDOFF_BUILD_$(1))/$(2)/final.v $(HANDOFF_BUILD_$(1))/$(2)/final.spef \
		$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_BUILD_$(1))/$(2)/views/$(2).$(view))
	@rm -rf $(HANDOFF)/$(1)/$(2) && mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(HANDOFF_BUILD_$(1))/$(2)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(HANDOFF_BUILD_$(1))/$(2)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	for corner in slow typical fast; do cp $(HANDOFF_BUILD_$(1))/$(2)/final.spef $(HANDOFF)/$(1)/$(2)/$(2).$$$$corner.spef; done
	cp $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_BUILD_$(1))/$(2)/views/$(2).$(view)) $(HANDOFF)/$(1)/$(2)/
	cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $(HANDOFF)/$(1)/$(2)/
.PHONY: handoff-$(1)-$(2)
endef
$(foreach stepping,A0 B0,$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(stepping),$(level)))))

handoff-stepping-layers:
	$(MAKE) --no-print-directory stepping-layers
	@rm -rf $(HANDOFF)/stepping-layers && mkdir -p $(HANDOFF)/stepping-layers
	cp $(CHECKS_BUILD)/stepping/*.txt $(HANDOFF)/stepping-layers/
.PHONY: handoff-stepping-layers

handoff: $(foreach stepping,A0 B0,$(foreach level,$(LEVELS),handoff-$(stepping)-$(level))) handoff-stepping-layers
.PHONY: handoff
