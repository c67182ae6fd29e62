# Protocol models

MODEL_BUILD ?= $(BUILD)/model
MODELS := link_protocol alloc_pipeline
MODEL_LIMIT_S ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model

model: $(addprefix model-,$(MODELS))
	@echo "model: all models passed"

# A verifier that runs past the limit counts as a failure, because the model
# must then be cut down.
model-%: model/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $* generating the verifier"
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	@echo "model: $* compiling"
	$(MODEL_CC) -O3 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: $* checking, log in $(MODEL_BUILD)/$*.log"
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_LIMIT_S) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	states=$$(grep -A2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "model: $* $${states:-no summary} ($${elapsed} s)"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -m 1 -A 3 -E 'error trace for the error|violated' $(MODEL_BUILD)/$*.log || true; \
	  echo "model: $* FAILED (exit $$status)"; \
	  exit 1; \
	fi
