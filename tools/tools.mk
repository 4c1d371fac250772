# Tool commands for the Makefile and flow/flow.mk

SYNTH := gatesyn
SIM := poppy
LEC := eqcheck
PNR_THREADS ?= 4
export PNR_THREADS
PNR := laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
export PNR_HOOKS := tools/hooks

SYNTH_THREADS ?= 8
LEC_THREADS ?= 8
SIM_SEED ?= 1
SIM_THREADS ?= 4

# The machine's tools that the flow calls; CI stops at once if one is missing
MACHINE_TOOLS := $(SYNTH) $(SIM) $(LEC) laypnr signoff openroad verilator tclsh
tools-check:
	@missing=""; for tool in $(MACHINE_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
		if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi
.PHONY: tools-check

TOOL_VERSIONS = $(shell $(SYNTH) --version; $(LEC) --version; $(SIM) --version; laypnr --version)

# Slow-corner libraries in every flavour, for references and equivalence jobs
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEC_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(NLDM)/fakeregfile_64x64.lib $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeregfile_128x64.lib
LEC_BOXES_lst_top := --blackbox lst_bank --blackbox lst_port
LEC_CLOCKS_lst_top := 'clk', 'ring_clk'
LEC_CLOCKS_lst_bank := 'clk'
LEC_CLOCKS_lst_port := 'clk'
# Two unrelated clocks at the top: the pulse guard can't judge their crossings.
LEC_EXTRA_lst_top := control_rule: off

comma := ,
LEC_SCRIPTS := tools/equivalence.yaml tools/drop_outputs.tcl tools/tools.mk

# $(call synthesize,LEVEL,RTL FILES)
define synthesize
	@echo "synthesis of $(1)"
	@rm -rf build/$(1)/synth/stages && mkdir -p build/$(1)/synth
	@$(SYNTH) tools/synth.tcl $(1) $(SYNTH_THREADS) $(2) > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@sed -n 's/.*\[FLOW-040\] /estimate /p' build/$(1)/synth/synth.log >> build/$(1)/synth/summary.txt
endef

# $(call equivalence,LEVEL,NETLIST,STAGES or empty,FOLDER,SCAN OUTPUTS or empty,RTL FILES)
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with every input one level below. Where the reference holds an x
# (a read past the end of a FIFO of three entries, say), the netlist may give
# any value there, and the job says so by golden_x: dont_care.
define equivalence
	@echo "equivalence of $(2) with the RTL of $(1)"
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(SYNTH) ref --top $(1) $(foreach lib,$(LEC_LIBS),--lib $(lib)) $(LEC_BOXES_$(1)) \
		$(foreach port,$(5),--remove-port $(port)) --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(6) > $(4)/ref.log 2>&1 \
		|| { tail -20 $(4)/ref.log; exit 1; }
	@tclsh tools/drop_outputs.tcl $(2) $(4)/in/net.v $(1) $(5)
	@$(if $(3),cp -r $(3) $(4)/in/stages)
	@sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(LEC_CLOCKS_$(1))|" -e "s|@THREADS@|$(LEC_THREADS)|" \
		-e "s|@HINTS@|$(if $(3),'in/stages')|" -e "s|@EXTRA@|$(LEC_EXTRA_$(1))|" \
		-e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(4)/in/ref.findings && echo dont_care || echo free)|" \
		-e "s|@LIBS@|$(subst $() ,$(comma) ,$(foreach lib,$(LEC_LIBS),'$(lib)'))|" tools/equivalence.yaml > $(4)/job.yaml
	@cd $$(realpath $(4)) && { $(LEC) --config job.yaml > lec.log 2>&1; status=$$?; grep -h Verdict lec.log; exit $$status; }
endef

# $(call bench,SOURCES,RUN LIST,TOP,FOLDER): each line of the run list is one run's plusargs.
# The simulator may print a summary of warnings after the bench's verdict line.
define bench
	@mkdir -p $(4)
	@status=0; count=0; \
	while read -r args; do \
		case "$$args" in ""|\#*) continue;; esac; \
		count=$$((count + 1)); \
		name=$$(echo "$$args" | tr -c 'A-Za-z0-9=_\n' '_'); \
		if $(SIM) sim $(1) --top $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) $$args > $(4)/$$name.log 2>&1 \
			&& grep -E "^BENCH (PASS|FAIL)" $(4)/$$name.log | tail -n 1 | grep -q "BENCH PASS"; then echo "pass $$args"; \
		else echo "FAIL $$args ($(4)/$$name.log)"; status=1; fi; \
	done < $(2); \
	test $$count -gt 0 || { echo "no runs in $(2)"; status=1; }; \
	exit $$status
endef
