# MURPHI MODELS
MODEL_BUILD := build/model
MODELS := protocol pipeline
MODEL_TIME_LIMIT := 300

.PHONY: model $(MODELS:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/%.c

model: $(MODELS:%=model-%)

$(MODEL_BUILD)/%.c: model/%.m
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any error fails the target.
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -A 3 '^Status' $(MODEL_BUILD)/$*.log; \
	grep 'states, ' $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_TIME_LIMIT) s"; fi; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.log
