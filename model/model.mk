# Murphi models of the bank protocol, the lookup pipeline and the stop's retry rule

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16
MODEL_NAMES := lst_protocol lst_pipeline lst_retry
MODEL_STUCK := lst_protocol lst_retry

.PHONY: model model-selftest

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(if $(filter $(MODEL_STUCK),$*),stuck,stuttering) --output $@ $<

# Broken copies are made from the models by sed scripts
$(MODEL_BUILD)/lst_pipeline_no_retry_compare.m: model/lst_pipeline.m tests/cases/lst_pipeline_no_retry_compare.sed | $(MODEL_BUILD)
	sed -f tests/cases/lst_pipeline_no_retry_compare.sed model/lst_pipeline.m > $@
	! cmp -s $@ model/lst_pipeline.m

$(MODEL_BUILD)/lst_retry_no_kept_slot.m: model/lst_retry.m tests/cases/lst_retry_no_kept_slot.sed | $(MODEL_BUILD)
	sed -f tests/cases/lst_retry_no_kept_slot.sed model/lst_retry.m > $@
	! cmp -s $@ model/lst_retry.m

$(MODEL_BUILD)/lst_pipeline_no_retry_compare.c: $(MODEL_BUILD)/lst_pipeline_no_retry_compare.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/lst_retry_no_kept_slot.c: $(MODEL_BUILD)/lst_retry_no_kept_slot.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

MODEL_BROKEN := lst_pipeline_no_retry_compare lst_retry_no_kept_slot
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES) $(MODEL_BROKEN))

$(MODEL_VERIFIERS): %: %.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD):
	mkdir -p $@

# Every verifier must finish with no error inside the time limit
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	for name in $(MODEL_NAMES); do \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -n 4 $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL (exit $$status)"; exit 1; \
	  fi; \
	  echo "model $$name: pass"; \
	done

# Each broken copy must fail, and for its own rule, not for another reason
model-selftest: $(addprefix $(MODEL_BUILD)/,$(MODEL_BROKEN))
	for case in "lst_pipeline_no_retry_compare:overtook an older one" \
	            "lst_retry_no_kept_slot:retried for space after an entry was kept free"; do \
	  name=$${case%%:*}; \
	  message=$${case#*:}; \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$$message" $$log; then \
	    echo "model-selftest $$name: FAIL (exit $$status, counterexample not found)"; exit 1; \
	  fi; \
	  echo "model-selftest $$name: pass (checker rejects the broken copy)"; \
	done
