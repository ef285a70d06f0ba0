# ------------------------------------------------------------------
# Makefile
# Model checks of the store and reorderer protocols
# ------------------------------------------------------------------

BUILD   ?= ../build/murphi
THREADS ?= 2
LIMIT   ?= 600

RUMUR        ?= rumur
RUMUR_FLAGS   = --threads $(THREADS) --deadlock-detection stuck --pack-state off
MODEL_CFLAGS  = -std=c11 -O2 -mcx16

MODELS = store_messages reorder_pipeline

.PHONY: model $(MODELS:%=run-%)
.SECONDARY:

model: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Every run is repeated, and a run cut off by the time limit fails.
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "model $*"
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "error trace for\|not hit\|constraints remaining" $(BUILD)/$*.log; \
	  grep "fired\.$$\|(s) found" $(BUILD)/$*.log | tail -n 40; \
	  echo "$*: model check failed"; exit 1; \
	fi
	@grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -n 1
