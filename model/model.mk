# PROTOCOL MODELS
MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_NAMES := fle_messages fle_pipeline
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PHONY: model
model: $(MODEL_LOGS)
	@for log in $(MODEL_LOGS); do \
	  echo "$$log:"; \
	  grep -E 'No error found|error\(s\) found|states, .* rules fired' $$log; \
	done

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The checker exits non-zero on a failed property, a deadlock or a cover
# statement that was never reached. The log is kept only when it passes.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "checking $*"
	@$< > $@.part 2>&1 || { sed -n '/error trace/,$$p' $@.part | tail -n 200; exit 1; }
	@mv $@.part $@
