# Murphi models of the ordering protocol

MODEL_DIR := model
MODEL_BUILD := build/model
MODELS := link pipeline
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
RUMUR := rumur

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# A model that runs past the time limit fails, as does one that reports an error.
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model $*: exploring"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -A 3 "error trace for" $(MODEL_BUILD)/$*.log; \
	tail -n 1 $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAILED (exit $$status, log in $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@echo "model $*: passed"

$(MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread
