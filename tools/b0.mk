# Tool commands of the B0 stepping: synthesis of the patched RTL, and the
# equivalence of each routed B0 netlist with it

# Without a named reset the proof of the edited levels stays open, so their
# jobs start from three cycles of reset.
B0_LEC_RESET_lst_bank := reset: {rst_n: 0}\nreset_cycles: 3
B0_LEC_RESET_lst_port :=
B0_LEC_RESET_lst_top := reset: {rst_n: 0, ring_rst_n: 0}\nreset_cycles: 3

# Hints for each job, from the synthesis that wrote the named netlists beside
# their stages. The bank proves in under a minute without any and took ten
# times longer with the B0 synthesis' hints. The routed top needs both A0's
# and B0's: with A0's alone no relation was found in 1,800 s, and with both
# the proof takes under two minutes.
B0_LEC_HINTS_lst_bank :=
B0_LEC_HINTS_lst_port :=
B0_LEC_HINTS_lst_top = build/lst_top/synth/lst_top.v $(B0_BUILD)/lst_top/synth/lst_top.v

define b0_tool_rules
$(B0_BUILD)/$(1)/synth/inputs.sha256: FORCE $(B0_BUILD)/rtl/patched
	$$(call fingerprint,$$@,$$(B0_RTL_$(1)) tools/synth.tcl constraints/$(1).func.sdc $$(wildcard constraints/$(1).reserve.sdc))

$(B0_BUILD)/$(1)/synth/$(1).v: $(B0_BUILD)/$(1)/synth/inputs.sha256
	@echo "B0 synthesis of $(1)"
	@grep -q SYNTH_OUT tools/synth.tcl || { echo "tools/synth.tcl has no SYNTH_OUT, so it would write over the A0 netlist"; exit 1; }
	@rm -rf $(B0_BUILD)/$(1)/synth/stages
	@SYNTH_OUT=$(B0_BUILD)/$(1)/synth $(SYNTH) tools/synth.tcl $(1) $(SYNTH_THREADS) $$(B0_RTL_$(1)) \
		> $(B0_BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(B0_BUILD)/$(1)/synth/synth.log; exit 1; }
	@test -s $$@ || { echo "B0 synthesis of $(1) wrote no netlist at $$@"; exit 1; }

b0-synth-$(1): $(B0_BUILD)/$(1)/synth/$(1).v

# The hint folders go into one, a folder each, since the job takes one
$(B0_BUILD)/$(1)/lec/hints: $(B0_LEC_HINTS_$(1))
	@rm -rf $$@ && mkdir -p $$@
	@index=0; for netlist in $$^; do cp -r $$$$(dirname $$$$netlist)/stages $$@/$$$$index; index=$$$$((index + 1)); done

$(B0_BUILD)/$(1)/lec/final.pass: $(B0_BUILD)/$(1)/final.v $(B0_BUILD)/rtl/patched $(if $(B0_LEC_HINTS_$(1)),$(B0_BUILD)/$(1)/lec/hints) $(LEC_SCRIPTS) tools/b0.mk
	$$(call equivalence,$(1),$(B0_BUILD)/$(1)/final.v,$(if $(B0_LEC_HINTS_$(1)),$(B0_BUILD)/$(1)/lec/hints),$(B0_BUILD)/$(1)/lec/final,scan_out,$$(B0_RTL_$(1)))
	@touch $$@

$(B0_BUILD)/$(1)/lec/final.pass: LEC_EXTRA_$(1) := $(strip $(LEC_EXTRA_$(1))$(if $(LEC_EXTRA_$(1)),$(if $(B0_LEC_RESET_$(1)),\n))$(B0_LEC_RESET_$(1)))

b0-lec-$(1): $(B0_BUILD)/$(1)/lec/final.pass

.PHONY: b0-synth-$(1) b0-lec-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call b0_tool_rules,$(level))))
