# Layout of each level from floorplan to GDS, and the partitions' views for the top

FLOW_BUILD ?= build
PARTITIONS := lst_bank lst_port
LAYOUT_STAGES := floorplan swap global place cts route shift_hold final
FLOW_LIBRARY := $(sort $(wildcard flow/common/*.tcl))

$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(FLOW_BUILD)/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= constraints/$(level).func.sdc))
$(foreach level,$(LEVELS),$(eval SHIFT_SDC_$(level) ?= constraints/$(level).shift.sdc))

# The top reads each partition as an abstract, a model a corner and its tied outputs
PARTITION_VIEWS := $(foreach part,$(PARTITIONS),$(foreach view,lef slow.lib typical.lib fast.lib constants latency,$(FLOW_BUILD)/$(part)/views/$(part).$(view)))

# Stage scripts, and the stage that each one goes on from
SCRIPT_floorplan := flow/stages/floorplan.tcl
SCRIPT_swap := flow/stages/scan_swap.tcl
SCRIPT_global := flow/stages/global_place.tcl
SCRIPT_place := flow/stages/place.tcl
SCRIPT_cts := flow/stages/clock.tcl
SCRIPT_route := flow/stages/route.tcl
SCRIPT_shift_hold := flow/stages/shift_hold.tcl
SCRIPT_final := flow/stages/final.tcl
SCRIPT_views := flow/stages/views.tcl
SCRIPT_picture := flow/stages/picture.tcl
SCRIPT_reserve := flow/stages/reserve.tcl
SCRIPT_extract := flow/stages/extract.tcl
SCRIPT_timing := flow/stages/timing.tcl
FROM_floorplan :=
FROM_swap := floorplan
FROM_global := swap
FROM_place := global
FROM_cts := place
FROM_route := cts
FROM_shift_hold := route
FROM_final := shift_hold
FROM_views := final

# Each level's own script for a stage
LEVEL_SCRIPT_floorplan := floorplan.tcl
LEVEL_SCRIPT_cts := clock.tcl

# Flow-only constraints that hold the bank's allocate endpoints to their reserve
RESERVE_LEVELS := lst_bank
RESERVE_SDC_lst_bank ?= constraints/lst_bank.reserve.sdc

# Threads of each level's layout, as the finals were built. Detailed routing
# can differ with the thread count, so a rebuild keeps these.
LAYOUT_THREADS_lst_bank := 4
LAYOUT_THREADS_lst_port := 4
LAYOUT_THREADS_lst_top := 8

# $(call stage_env,LEVEL)
stage_env = LEVEL=$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) RESERVE_SDC=$(RESERVE_SDC_$(1)) \
	FLOW_BUILD=$(FLOW_BUILD) PNR_THREADS=$(LAYOUT_THREADS_$(1))

# $(call run_layout,LEVEL,STAGE[,CORNER]): a failing stage shows the end of its log
define run_layout
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "$(1): $(2) $(3)"
	@$(call stage_env,$(1)) CORNER=$(or $(3),slow) $(PNR) $(SCRIPT_$(2)) > $(FLOW_BUILD)/$(1)/logs/$(2)$(3).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2)$(3).log; exit 1; }
endef

# $(call stage_inputs,LEVEL,STAGE)
stage_inputs = $(NETLIST_$(1)) $(SDC_$(1)) $(RESERVE_SDC_$(1)) $(FLOW_LIBRARY) $(SCRIPT_$(2)) \
	$(wildcard $(PNR_HOOKS)/*.tcl) flow/$(1)/setup.tcl $(if $(LEVEL_SCRIPT_$(2)),flow/$(1)/$(LEVEL_SCRIPT_$(2))) \
	$(if $(FROM_$(2)),$(FLOW_BUILD)/$(1)/$(FROM_$(2)).odb) \
	$(if $(filter lst_top,$(1)),$(PARTITION_VIEWS)) $(if $(filter final,$(2)),$(wildcard flow/$(1)/closure.tcl)) $(if $(filter route,$(2)),$(wildcard flow/$(1)/clock_trim.tcl)) $(if $(filter shift_hold,$(2)),$(SHIFT_SDC_$(1)))

define layout_stage
$(FLOW_BUILD)/$(1)/stamps/$(2).sha256: FORCE $(NETLIST_$(1)) $(if $(filter lst_top,$(1)),$(PARTITION_VIEWS)) $(if $(FROM_$(2)),$(FLOW_BUILD)/$(1)/$(FROM_$(2)).odb)
	$$(call fingerprint,$$@,$$(call stage_inputs,$(1),$(2)))

$(FLOW_BUILD)/$(1)/$(2).odb $(FLOW_BUILD)/$(1)/$(2).def $(if $(filter place final,$(2)),$(FLOW_BUILD)/$(1)/$(2).v) $(if $(filter final,$(2)),$(FLOW_BUILD)/$(1)/final.spef) &: $(FLOW_BUILD)/$(1)/stamps/$(2).sha256
	$$(call run_layout,$(1),$(2))

$(FLOW_BUILD)/$(1)/stamps/$(2).png.sha256: FORCE $(FLOW_BUILD)/$(1)/$(2).def
	$$(call fingerprint,$$@,$(FLOW_BUILD)/$(1)/$(2).def $(SCRIPT_picture))

$(FLOW_BUILD)/$(1)/$(2).png: $(FLOW_BUILD)/$(1)/stamps/$(2).png.sha256
	@echo "$(1): picture of $(2)"
	@$(call stage_env,$(1)) STAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(SCRIPT_picture) \
		> $(FLOW_BUILD)/$(1)/logs/$(2).png.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).png.log; exit 1; }
endef

# $(call reserve_report,LEVEL,STAGE)
define reserve_report
$(FLOW_BUILD)/$(1)/reports/$(2).reserve.rpt: $(FLOW_BUILD)/$(1)/$(2).odb $(SCRIPT_reserve)
	@echo "$(1): reserve at $(2)"
	@$(call stage_env,$(1)) STAGE=$(2) $(PNR) $(SCRIPT_reserve) > $(FLOW_BUILD)/$(1)/logs/$(2).reserve.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/logs/$(2).reserve.log; exit 1; }
endef

define layout_level
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(1),$(stage))))

floorplan-$(1): $(FLOW_BUILD)/$(1)/floorplan.odb $(FLOW_BUILD)/$(1)/floorplan.png
cts-$(1): $(FLOW_BUILD)/$(1)/cts.odb $(FLOW_BUILD)/$(1)/cts.png
route-$(1): $(FLOW_BUILD)/$(1)/route.odb $(FLOW_BUILD)/$(1)/route.png $(if $(filter $(1),$(RESERVE_LEVELS)),$(FLOW_BUILD)/$(1)/reports/route.reserve.rpt)
final-$(1): $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.png $(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/reports/final.slow.summary
place-$(1): $(FLOW_BUILD)/$(1)/place.odb $(FLOW_BUILD)/$(1)/place.png $(if $(filter $(1),$(RESERVE_LEVELS)),$(FLOW_BUILD)/$(1)/reports/place.reserve.rpt)

$(foreach stage,place route,$(eval $(call reserve_report,$(1),$(stage))))

# The final's timing on OpenROAD's extraction of its DEF, one corner a
# session, as sign-off reads it
$(FLOW_BUILD)/$(1)/final.rcx.spef: $(FLOW_BUILD)/$(1)/final.def $(SCRIPT_extract) $(FLOW_LIBRARY)
	@echo "$(1): extraction of the final"
	@$(call stage_env,$(1)) openroad -exit -no_init -no_splash $(SCRIPT_extract) > $(FLOW_BUILD)/$(1)/logs/extract.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/logs/extract.log; exit 1; }

$(FLOW_BUILD)/$(1)/reports/final.slow.summary $(FLOW_BUILD)/$(1)/reports/final.fast.summary &: $(FLOW_BUILD)/$(1)/final.rcx.spef $(FLOW_BUILD)/$(1)/final.odb $(SCRIPT_timing) $(SDC_$(1))
	$$(call run_layout,$(1),timing,slow)
	$$(call run_layout,$(1),timing,fast)

timing-$(1): $(FLOW_BUILD)/$(1)/reports/final.slow.summary

check-$(1): $(FLOW_BUILD)/$(1)/place.def
	@$(call stage_env,$(1)) DEF=$(FLOW_BUILD)/$(1)/place.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) timing-$(1) check-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# Partition views from the final database, one session a corner, since a
# session with several corners gives every model the slow clock-to-output
define partition_views
$(FLOW_BUILD)/$(1)/stamps/views.sha256: FORCE $(NETLIST_$(1)) $(FLOW_BUILD)/$(1)/final.odb
	$$(call fingerprint,$$@,$$(call stage_inputs,$(1),views))

$(foreach view,lef slow.lib typical.lib fast.lib constants latency,$(FLOW_BUILD)/$(1)/views/$(1).$(view)) &: $(FLOW_BUILD)/$(1)/stamps/views.sha256
	$$(call run_layout,$(1),views,slow)
	$$(call run_layout,$(1),views,typical)
	$$(call run_layout,$(1),views,fast)

views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef
.PHONY: views-$(1)
endef
$(foreach part,$(PARTITIONS),$(eval $(call partition_views,$(part))))

# GDS: the final DEF merged with the cells' and partitions' GDS by KLayout.
# The technology file names the LEFs relative to the DEF's folder, or the
# merged GDS loses its vias, so each level gets a run-time copy.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACROS_lst_bank := fakeregfile_64x64 fakeram_256x64
MACROS_lst_port := fakeregfile_128x64
MACROS_lst_top :=
BLOCKS_lst_top := $(PARTITIONS)

define level_gds
$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.def $(foreach part,$(BLOCKS_$(1)),$(FLOW_BUILD)/$(part)/final.gds)
	@echo "$(1): GDS"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/$(1)/$(1).lyt --reference-dir $(FLOW_BUILD)/$(1) \
		--lef-files $(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(ASAP7_DIR)/lef/$(macro).lef) \
		$(foreach part,$(BLOCKS_$(1)),$(FLOW_BUILD)/$(part)/views/$(part).lef)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/final.def \
		-rd in_files="$(CELL_GDS) $(foreach part,$(BLOCKS_$(1)),$(FLOW_BUILD)/$(part)/final.gds)" \
		-rd seal_file= -rd out_file=$$@ -rd tech_file=$(FLOW_BUILD)/$(1)/$(1).lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/$(1)/logs/gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/$(1)/logs/gds.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call level_gds,$(level))))

# The chip's feed points on the top's M7 straps, for sign-off and the check
# below, written from the routed database and committed with it
signoff/lst_top.feed.toml: $(FLOW_BUILD)/lst_top/route.odb flow/lst_top/feed.tcl
	@echo "lst_top: feed points"
	@FEED_DB=$< FEED_OUT=$@ $(PNR) flow/lst_top/feed.tcl > $(FLOW_BUILD)/lst_top/logs/feed.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/lst_top/logs/feed.log; exit 1; }
	@grep "^feed:" $(FLOW_BUILD)/lst_top/logs/feed.log
feed-lst_top: signoff/lst_top.feed.toml

# Static IR drop of the top with each partition's current drawn at the nodes
# of its M5 pins, from the partition's own sign-off run, and every top cell
# at its power in the top's last sign-off run. ir-lst_top_b0 runs it on the
# B0 layouts and runs.
IR_FEED ?= signoff/lst_top.feed.toml
IR_SIGNOFF ?= build/signoff
IR_POWER ?= $(IR_SIGNOFF)/lst_top/power/instances.tsv
IR_RUN_lst_bank ?= $(IR_SIGNOFF)/lst_bank
IR_RUN_lst_port ?= $(IR_SIGNOFF)/lst_port
IR_BUILD ?= $(FLOW_BUILD)
IR_DEF ?= $(IR_BUILD)/lst_top/final.def
IR_OUT ?= $(IR_BUILD)/lst_top/ir
IR_LIMIT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/lst_top.limits.toml)
ir-lst_top: $(IR_DEF) $(IR_FEED) $(foreach part,$(PARTITIONS),$(IR_BUILD)/$(part)/views/$(part).lef)
	@test -n "$(IR_LIMIT)" || { echo "no ir_drop_pct in signoff/lst_top.limits.toml"; exit 1; }
	@mkdir -p $(IR_OUT)
	@IR_DEF=$(IR_DEF) IR_POWER=$(IR_POWER) IR_FEED=$(IR_FEED) IR_OUT=$(IR_OUT) IR_LIMIT_PCT=$(IR_LIMIT) \
		$(foreach part,$(PARTITIONS),IR_LEF_$(part)=$(IR_BUILD)/$(part)/views/$(part).lef IR_RUN_$(part)=$(IR_RUN_$(part))) \
		$(PNR) flow/lst_top/ir.tcl > $(IR_OUT)/ir.log 2>&1 || { tail -8 $(IR_OUT)/ir.log; exit 1; }
	@cat $(IR_OUT)/summary.txt
ir-lst_top_b0:
	@$(MAKE) --no-print-directory ir-lst_top IR_BUILD=$(B0_BUILD) IR_POWER=$(IR_SIGNOFF)/lst_top_b0/power/instances.tsv \
		IR_RUN_lst_bank=$(IR_SIGNOFF)/lst_bank_b0 IR_RUN_lst_port=$(IR_SIGNOFF)/lst_port_b0

# The current of every crossing, for the integration notes, from the last
# analysis of the A0 top
doc/lst_top.crossings.csv: $(FLOW_BUILD)/lst_top/ir/summary.txt
	@{ echo "# Generated by make crossings-lst_top from the static drop analysis (flow/lst_top/ir.tcl); do not edit."; \
		echo "net,x_um,y_um,current_ma"; \
		for net in VDD VSS; do tail -n +2 $(FLOW_BUILD)/lst_top/ir/$$net.crossings.csv | sed "s/^/$$net,/"; done; } > $@
	@echo "$@: $$(($$(wc -l < $@) - 2)) crossings"
crossings-lst_top: doc/lst_top.crossings.csv

# The same analysis with part of the port unit's current taken out of its
# run, which must fail on the partition's loads
IR_CASE_RUN := $(FLOW_BUILD)/lst_top/ir-case/lst_port
ir-lst_top-cases:
	@rm -rf $(IR_CASE_RUN) && mkdir -p $(IR_CASE_RUN)/ir
	@cp $(IR_RUN_lst_port)/report.json $(IR_CASE_RUN)/
	@for net in VDD VSS; do sed -f tests/cases/lst_top_ir_port_loads_dropped.sed $(IR_RUN_lst_port)/ir/$$net.current.csv \
		> $(IR_CASE_RUN)/ir/$$net.current.csv; done
	@if $(MAKE) --no-print-directory ir-lst_top IR_RUN_lst_port=$(IR_CASE_RUN) IR_OUT=$(FLOW_BUILD)/lst_top/ir-case \
		> $(FLOW_BUILD)/lst_top/ir-case.log 2>&1; then echo "FAIL the analysis passes without part of the port unit's current"; exit 1; fi
	@grep -q "ir: the VDD loads of u_port add up to" $(FLOW_BUILD)/lst_top/ir-case.log \
		|| { echo "FAIL the analysis stops for another reason"; tail -3 $(FLOW_BUILD)/lst_top/ir-case.log; exit 1; }
	@grep -o "ir: the VDD loads of u_port.*" $(FLOW_BUILD)/lst_top/ir-case.log
	@echo "pass the analysis fails without part of the port unit's current"
.PHONY: feed-lst_top ir-lst_top ir-lst_top_b0 ir-lst_top-cases crossings-lst_top

# Picture of the top's power grid
$(FLOW_BUILD)/lst_top/grid.png: $(FLOW_BUILD)/lst_top/final.def flow/lst_top/grid_picture.tcl
	@echo "lst_top: picture of the grid"
	@$(call stage_env,lst_top) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/lst_top/grid_picture.tcl \
		> $(FLOW_BUILD)/lst_top/logs/grid.png.log 2>&1 || { tail -20 $(FLOW_BUILD)/lst_top/logs/grid.png.log; exit 1; }
grid-picture-lst_top: $(FLOW_BUILD)/lst_top/grid.png
.PHONY: grid-picture-lst_top
