# Protocol models

MODEL_SRC ?= model
MODEL_DIR ?= $(BUILD)/model
MODEL_TIME ?= 300
MODELS := $(notdir $(basename $(wildcard $(MODEL_SRC)/*.m)))
MODEL_BINS := $(addprefix $(MODEL_DIR)/,$(MODELS))

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m | $(MODEL_DIR)
	rumur --threads $(THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(MODEL_BINS:=.c)

# A run passes only with exit 0, the verifier's own "No error found" and its
# final state count. A time-out, a crash or a missing summary is a failure.
model: $(MODEL_BINS)
	@test -n "$(MODELS)" || { echo "model: no models in $(MODEL_SRC)"; exit 1; }
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  timeout $(MODEL_TIME) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  code=$$?; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' $$log); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log && [ -n "$$summary" ] \
	     && ! grep -qiE 'deadlock|error trace|violated' $$log; then \
	    echo "model $$name: pass,$$summary"; \
	  else \
	    echo "model $$name: FAIL (exit $$code), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
