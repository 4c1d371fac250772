# Stepping B0: patched sources, the edits on each final A0 database, views and GDS

B0_BUILD := build/b0
B0_PATCHES := $(sort $(wildcard eco/b0_*.patch))
$(foreach level,$(LEVELS),$(eval B0_RTL_$(level) := $(patsubst rtl/%,$(B0_BUILD)/rtl/%,$(RTL_$(level)))))
B0_LIMIT := 30

# The edits reroute with two threads, as the B0 finals were made
B0_THREADS := 2
.PHONY: b0-sources b0-bench b0-gates b0

# Sources: copies of rtl/ and tb/ with every B0 patch applied, and design
# files for sign-off that name the copies
$(B0_BUILD)/sources.sha256: FORCE
	$(call fingerprint,$@,$(RTL) $(wildcard tb/*) $(B0_PATCHES) $(foreach level,$(LEVELS),designs/$(level).json))

$(B0_BUILD)/rtl/patched: $(B0_BUILD)/sources.sha256
	@rm -rf $(B0_BUILD)/rtl $(B0_BUILD)/tb
	@cp -r rtl tb $(B0_BUILD)/
	@for patch in $(B0_PATCHES); do \
		echo "B0: $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(B0_BUILD) < $$patch || exit 1; \
	done
	@sed 's|^tb/|$(B0_BUILD)/tb/|' tb/files.f > $(B0_BUILD)/tb/files.f
	@mkdir -p $(B0_BUILD)/designs
	@for level in $(LEVELS); do \
		sed -e 's|"rtl/|"$(B0_BUILD)/rtl/|g' -e 's|"tb/|"$(B0_BUILD)/tb/|g' designs/$$level.json > $(B0_BUILD)/designs/$$level.json; \
	done
	@touch $@

$(foreach level,$(LEVELS),$(B0_RTL_$(level))): $(B0_BUILD)/rtl/patched

b0-sources: $(B0_BUILD)/rtl/patched

# Bench on the B0 RTL: the A0 runs and the B0 ones of the patched run list
b0-bench: $(B0_BUILD)/rtl/patched
	$(call bench,$(B0_RTL_lst_top) $(wildcard models/*.v) -f $(B0_BUILD)/tb/files.f,$(B0_BUILD)/tb/runs.txt,$(BENCH_TOP),$(B0_BUILD)/bench)

# Edits on the final A0 database of a level. The scripts find every object
# by query, so they run again on a new A0 final as they stand.
B0_EDITS_lst_bank := eco/lst_bank_b0_prefetch.tcl eco/lst_bank_b0_flag.tcl
B0_EDITS_lst_top := eco/lst_top_b0_flag.tcl
B0_CHANGES_lst_bank := prefetch flag
B0_CHANGES_lst_top := flag
B0_EDITED := lst_bank lst_top

define b0_level
$(B0_BUILD)/$(1)/final.odb $(B0_BUILD)/$(1)/final.def $(B0_BUILD)/$(1)/final.v $(B0_BUILD)/$(1)/final.spef &: build/$(1)/final.odb eco/$(1)_b0.tcl $(B0_EDITS_$(1)) $(FLOW_LIBRARY) $(if $(filter lst_top,$(1)),$(foreach part,$(PARTITIONS),$(B0_BUILD)/$(part)/views/$(part).lef))
	@mkdir -p $(B0_BUILD)/$(1)/logs
	@echo "$(1): B0 edits on the A0 final"
	@$$(call stage_env,$(1)) FLOW_BUILD=$(B0_BUILD) NETLIST=build/$(1)/final.v RESERVE_SDC= A0_BUILD=build PNR_THREADS=$(B0_THREADS) \
		$$(PNR) eco/$(1)_b0.tcl > $(B0_BUILD)/$(1)/logs/eco.log 2>&1 \
		|| { tail -20 $(B0_BUILD)/$(1)/logs/eco.log; exit 1; }
	@grep -h "Number of violations" $(B0_BUILD)/$(1)/logs/eco.log | tail -1

b0-$(1): $(B0_BUILD)/$(1)/final.gds
.PHONY: b0-$(1)
endef
$(foreach level,$(B0_EDITED),$(eval $(call b0_level,$(level))))

# The port unit is reused unchanged, so its B0 files are copies of A0's
B0_PORT_FILES := final.odb final.def final.v final.gds final.spef \
	$(foreach view,lef slow.lib typical.lib fast.lib constants,views/lst_port.$(view))
$(foreach file,$(B0_PORT_FILES),$(B0_BUILD)/lst_port/$(file)): $(B0_BUILD)/lst_port/%: build/lst_port/%
	@mkdir -p $(dir $@)
	cp $< $@

b0-lst_port: $(foreach file,$(B0_PORT_FILES),$(B0_BUILD)/lst_port/$(file))
.PHONY: b0-lst_port

# Views of the B0 bank for the B0 top, one session a corner
B0_BANK_VIEWS := $(foreach view,lef slow.lib typical.lib fast.lib constants,$(B0_BUILD)/lst_bank/views/lst_bank.$(view))
$(B0_BANK_VIEWS) &: $(B0_BUILD)/lst_bank/final.odb $(SCRIPT_views)
	$(call run_layout,lst_bank,views,slow)
	$(call run_layout,lst_bank,views,typical)
	$(call run_layout,lst_bank,views,fast)

$(B0_BANK_VIEWS): FLOW_BUILD := $(B0_BUILD)
$(B0_BANK_VIEWS): NETLIST_lst_bank := $(B0_BUILD)/lst_bank/final.v

# Views of the B0 top as a block of the chip, over the B0 partitions
B0_TOP_VIEWS := $(foreach view,lef slow.lib typical.lib fast.lib constants,$(B0_BUILD)/lst_top/views/lst_top.$(view))
$(B0_TOP_VIEWS) &: $(B0_BUILD)/lst_top/final.odb $(SCRIPT_views) $(foreach part,$(PARTITIONS),$(B0_BUILD)/$(part)/views/$(part).lef)
	$(call run_layout,lst_top,views,slow)
	$(call run_layout,lst_top,views,typical)
	$(call run_layout,lst_top,views,fast)

$(B0_TOP_VIEWS): FLOW_BUILD := $(B0_BUILD)
$(B0_TOP_VIEWS): NETLIST_lst_top := $(B0_BUILD)/lst_top/final.v

# GDS of the edited levels, by the same merge as A0's
ifneq ($(origin FLOW_BUILD),command line)
B0_SAVED_FLOW_BUILD := $(FLOW_BUILD)
FLOW_BUILD := $(B0_BUILD)
$(foreach level,$(B0_EDITED),$(eval $(call level_gds,$(level))))
FLOW_BUILD := $(B0_SAVED_FLOW_BUILD)
endif

# Spare gates of each change, counted from the A0 and B0 netlists
b0-gates: $(foreach level,$(B0_EDITED),$(B0_BUILD)/$(level)/final.v)
	@status=0; \
	for level in $(B0_EDITED); do \
		tclsh eco/b0_gates.tcl $$level build/$$level/final.v $(B0_BUILD)/$$level/final.v $(B0_LIMIT) \
			$$(case $$level in lst_bank) echo $(B0_CHANGES_lst_bank);; lst_top) echo $(B0_CHANGES_lst_top);; esac) \
			|| status=1; \
	done; \
	exit $$status

# Everything that the B0 sign-off configurations read
b0: b0-sources b0-lst_bank b0-lst_port b0-lst_top $(B0_TOP_VIEWS) b0-synth-lst_bank b0-synth-lst_top b0-gates

# Slack through the touched nets, on the A0 and the B0 database of each
# edited level, at the slow corner for setup and the fast one for hold
B0_TIMING_NETS_lst_bank := u_lookup.l1_allocate u_lookup.b0_full u_lookup.b0_prefetch b0_flag_next b0_flag_flag
B0_TIMING_NETS_lst_top := b0_flag_any b0_flag_crossing4 b0_flag_first b0_flag_flag b0_flag_status b0_flag_not_read
B0_TIMING_FROM_A0 := build
B0_TIMING_FROM_B0 := $(B0_BUILD)

define b0_timing
$(B0_BUILD)/$(1)/reports/timing.$(2).$(3).txt: $(B0_TIMING_FROM_$(2))/$(1)/final.odb eco/b0_timing.tcl $(if $(filter B0,$(2)),$(B0_BUILD)/$(1)/final.v)
	@mkdir -p $(B0_BUILD)/$(1)/reports $(B0_BUILD)/$(1)/logs
	@$$(call stage_env,$(1)) FLOW_BUILD=$(B0_TIMING_FROM_$(2)) NETLIST=$(B0_TIMING_FROM_$(2))/$(1)/final.v CORNER=$(3) \
		TIMING_DB=$$< TIMING_OUT=$$@ TIMING_NETS="$(B0_TIMING_NETS_$(1))" \
		$$(PNR) eco/b0_timing.tcl > $(B0_BUILD)/$(1)/logs/timing.$(2).$(3).log 2>&1 \
		|| { tail -20 $(B0_BUILD)/$(1)/logs/timing.$(2).$(3).log; exit 1; }
endef
$(foreach level,$(B0_EDITED),$(foreach stepping,A0 B0,$(foreach corner,slow fast,$(eval $(call b0_timing,$(level),$(stepping),$(corner))))))

b0-timing: $(foreach level,$(B0_EDITED),$(foreach stepping,A0 B0,$(foreach corner,slow fast,$(B0_BUILD)/$(level)/reports/timing.$(stepping).$(corner).txt)))
	@for level in $(B0_EDITED); do \
		for corner in slow fast; do \
			paste $(B0_BUILD)/$$level/reports/timing.A0.$$corner.txt $(B0_BUILD)/$$level/reports/timing.B0.$$corner.txt \
				| awk -v level=$$level '{ printf "%-9s %-6s %-6s %-28s %14s %14s\n", level, $$1, $$2, $$3, $$4, $$8 }'; \
		done; \
	done
.PHONY: b0-timing

# The gate count on a copy of the B0 bank with one spare wired outside both
# changes (tests/cases/b0_spare_outside.sed), which it must reject
b0-gates-case: $(B0_BUILD)/lst_bank/final.v
	@mkdir -p $(B0_BUILD)/checks/bad
	@sed -f tests/cases/b0_spare_outside.sed $< > $(B0_BUILD)/checks/bad/lst_bank_spare_outside.v
	@if cmp -s $< $(B0_BUILD)/checks/bad/lst_bank_spare_outside.v; then echo "FAIL the bad input changed nothing"; exit 1; fi
	@if tclsh eco/b0_gates.tcl lst_bank build/lst_bank/final.v $(B0_BUILD)/checks/bad/lst_bank_spare_outside.v \
		$(B0_LIMIT) $(B0_CHANGES_lst_bank); then echo "FAIL the count passed a spare wired outside the changes"; exit 1; fi
	@echo "pass the count rejects a spare wired outside the changes"
.PHONY: b0-gates-case
