MODEL_DIR := build/model
MODEL_NAMES := messages write_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model

# each verifier exits non-zero on a failed property, an unreached cover or a
# time-out, and every model runs even after one of them fails
model:
	@mkdir -p $(MODEL_DIR)
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  rumur --threads $(MODEL_THREADS) --value-type int32_t --output $(MODEL_DIR)/$$name.c murphi/$$name.m \
	    && cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c \
	    && timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 \
	    && grep -q "No error found" $(MODEL_DIR)/$$name.log \
	    || failed="$$failed $$name"; \
	  grep -A2 "State Space Explored" $(MODEL_DIR)/$$name.log 2>/dev/null | tail -1; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "model FAIL:$$failed (logs in $(MODEL_DIR))"; \
	  exit 1; \
	fi; \
	echo "model PASS"
