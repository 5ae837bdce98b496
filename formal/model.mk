# ----------------------------------------------------------------
# model.mk
# Build and run the flow-table models
# ----------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_THREADS := 3
MODEL_LIMIT   := 2400
MODEL_NAMES   := flb_table_msgs flb_table_pipe
MODEL_BINS    := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

# Both models are searched in full, because a bounded search is no pass.
# The reduced message model's full search took 1,055 s on three threads,
# so the limit leaves more than twice that for a loaded machine.

.PHONY: model

$(MODEL_BINS:%=%.c): $(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on any error, and timeout turns an overlong run
# into a failure as well.
model: $(MODEL_BINS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $$log 2>&1; rc=$$?; \
	  grep -A3 "^Status:" $$log | tr -s '\n\t' ' '; echo; \
	  grep "states, .* rules fired" $$log; \
	  if [ $$rc -eq 0 ]; then echo "MODEL PASS $$name"; \
	  else echo "MODEL FAIL $$name (exit $$rc, log $$log)"; status=1; fi; \
	done; \
	exit $$status
