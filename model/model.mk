# Protocol models

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/murphi
MODEL_NAMES := buffer_messages buffer_pipeline
MODEL_BOUND := 16

.PHONY: model model-install

# install the checker when it is missing
model-install:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

# generate, compile and run each model, failing on any error or deadlock
model: model-install
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  echo "model: $$name"; \
	  rumur --quiet --deadlock-detection stuck --threads 2 --bound $(MODEL_BOUND) \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "^State Space Explored" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name failed (exit $$status), see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done
	@echo "model: all models passed"
