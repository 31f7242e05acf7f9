# MODEL CHECKING
# Murphi models of the link protocol, run by hand with make model.

MODEL_DIR := build/model
MODEL_NAMES := link_message tx_pipeline
MODEL_THREADS := 8
MODEL_TIME_LIMIT := 300
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_SUMMARY := cover .* hit|states, .* rules fired|No error found|error\(s\) found|failed|violated

.PHONY: model model-tool

model: model-tool $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  status=$$?; \
	  grep -E '$(MODEL_SUMMARY)' $$log | grep -v 'thread '; \
	  if [ $$status -eq 124 ]; then echo "model $$name: past $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAILED, see $$log" >&2; exit 1; \
	  fi; \
	done

model-tool:
	@command -v rumur > /dev/null || { echo "rumur not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_VERIFIERS:%=%.c): $(MODEL_DIR)/%.c: model/%.m | model-tool $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --colour off --output $@ $<

$(MODEL_VERIFIERS): %: %.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
