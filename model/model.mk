MODEL_BUILD := build/model
MODEL_NAMES := ordering pipeline
MODEL_RUNS := $(MODEL_NAMES:%=model-%)
MODEL_SECONDS := 300

# the ordering model proves progress with its liveness property; the pipeline
# model clocks on every rule, so a stuck pipeline shows as a stuttering state
MODEL_DEADLOCK_ordering := off
MODEL_DEADLOCK_pipeline := stuttering

.PHONY: model $(MODEL_RUNS)
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model: $(MODEL_RUNS)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --threads 2 --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run longer than five minutes fails like a broken property
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v '^	 thread' $(MODEL_BUILD)/$*.log | tail -n 60; echo "model $*: FAIL"; exit 1; }
	@echo "model $*: pass, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.log)"
