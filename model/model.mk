# Murphi models of the bank protocol and lookup pipeline

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-selftest

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(if $(filter lst_protocol,$*),stuck,stuttering) --output $@ $<

# The broken copy is made from the pipeline model by a sed script
$(MODEL_BUILD)/lst_pipeline_no_retry_compare.m: model/lst_pipeline.m tests/cases/lst_pipeline_no_retry_compare.sed | $(MODEL_BUILD)
	sed -f tests/cases/lst_pipeline_no_retry_compare.sed model/lst_pipeline.m > $@
	! cmp -s $@ model/lst_pipeline.m

$(MODEL_BUILD)/lst_pipeline_no_retry_compare.c: $(MODEL_BUILD)/lst_pipeline_no_retry_compare.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,lst_protocol lst_pipeline lst_pipeline_no_retry_compare)

$(MODEL_VERIFIERS): %: %.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD):
	mkdir -p $@

# Every verifier must finish with no error inside the time limit
model: $(MODEL_BUILD)/lst_protocol $(MODEL_BUILD)/lst_pipeline
	for name in lst_protocol lst_pipeline; do \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -n 4 $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL (exit $$status)"; exit 1; \
	  fi; \
	  echo "model $$name: pass"; \
	done

# The broken copy must fail, and for the order rule, not for another reason
model-selftest: $(MODEL_BUILD)/lst_pipeline_no_retry_compare
	log=$(MODEL_BUILD)/lst_pipeline_no_retry_compare.log; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/lst_pipeline_no_retry_compare > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "overtook an older one" $$log; then \
	  echo "model-selftest: FAIL (exit $$status, counterexample not found)"; exit 1; \
	fi; \
	echo "model-selftest: pass (checker rejects the broken copy)"
