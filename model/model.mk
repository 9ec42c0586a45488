# Protocol models, checked with Rumur (Debian package: rumur)

MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := smem_messages smem_pipeline
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)

# Every run of the message model ends drained, so a state with no rule left
# is a deadlock. The pipeline model always has a clock edge to take and
# checks for deadlock in the model itself.
model_deadlock_smem_messages := stuck
model_deadlock_smem_pipeline := off

.PHONY: model

# The checkers run one after the other, so that each has the threads alone.
model: $(MODEL_CHECKERS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=1; \
	  echo "$$name: $$(grep -A 6 '^Status:' $(MODEL_BUILD)/$$name.log | grep -v '^$$' | tr -s '\t\n' '  ')"; \
	done; \
	exit $$status

$(MODEL_CHECKERS:%=%.c): $(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(THREADS) --deadlock-detection $(model_deadlock_$*) --output $@ $<

$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
