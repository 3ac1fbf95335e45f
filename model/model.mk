# model check of the slot ownership protocol, run outside CI
# from the top: make model (or make -f model/model.mk model)

MODEL_DIR := build/model
MODEL_NAMES := slot_messages slot_pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# the verifier exits non-zero on an error; timeout exits 124 when the check does not finish
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@if timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1 \
	    && grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "$*: no error, $$(grep -m1 'states, ' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//')"; \
	  touch $@; \
	else \
	  grep -v "^[[:space:]]*thread\|further liveness" $(MODEL_DIR)/$*.log | tail -60; \
	  echo "$*: FAILED, see $(MODEL_DIR)/$*.log"; \
	  exit 1; \
	fi
