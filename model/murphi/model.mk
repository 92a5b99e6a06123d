# ============================================================================
# model.mk  Protocol model checks with Rumur
# ============================================================================

MODEL_DIR     ?= model/murphi
MODEL_BUILD   ?= build/model
MODEL_NAMES   := ahq_messages ahq_pipeline
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

.PHONY: model model-tools model-force
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.run

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES)))

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { \
	  echo "model: C compiler $(MODEL_CC) not found"; exit 1; }

model-force:

# ----------------------------------------------------------------------------
# Generate and compile
# ----------------------------------------------------------------------------
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuttering --threads $(MODEL_THREADS) \
	  --colour off --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Every run is repeated, and a run that times out or prints no pass line fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.run model-force
	@rm -f $@
	@echo "model: checking $* (limit $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A 2 "error trace for the error" $(MODEL_BUILD)/$*.log | head -n 20; \
	  grep -E "not hit|deadlock" $(MODEL_BUILD)/$*.log | head -n 20; \
	  echo "model: $* failed (exit $$status), trace in $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log > $@; \
	echo "wall time $$((end - start)) s" >> $@; \
	echo "model: $* passed"; cat $@
