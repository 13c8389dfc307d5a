# ============================================================================
# model/model.mk
# Protocol model checking of the retirement protocol
# ============================================================================

MODEL_DIR     := build/model
MODEL_NAMES   := ras_messages ras_pipeline ras_pipeline_drain ras_pipeline_replay
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         ?= rumur
MODEL_CC      ?= gcc

# The pipeline model always has an enabled clock rule, so its deadlock
# check is the liveness property inside the model.
$(MODEL_DIR)/ras_messages.c: MODEL_DEADLOCK := stuck
$(MODEL_DIR)/ras_pipeline.c: MODEL_DEADLOCK := off
$(MODEL_DIR)/ras_pipeline_drain.c: MODEL_DEADLOCK := off
$(MODEL_DIR)/ras_pipeline_replay.c: MODEL_DEADLOCK := off

# The liveness pass is run with one thread, which proved the drain
# configuration in seconds.
$(MODEL_DIR)/ras_pipeline_drain.c: MODEL_THREADS := 1

.SECONDARY: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES:=.c))

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired' $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name failed (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "model $$name: no error found"; \
	done

# Drain configuration of the pipeline model, with the liveness property
$(MODEL_DIR)/ras_pipeline_drain.m: model/ras_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  DRAIN_CHECK   : false;/  DRAIN_CHECK   : true;/' $< > $@
	grep -q '^  DRAIN_CHECK   : true;' $@

$(MODEL_DIR)/ras_pipeline_drain.c: $(MODEL_DIR)/ras_pipeline_drain.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

# Replay configuration of the pipeline model, four reads of one row
$(MODEL_DIR)/ras_pipeline_replay.m: model/ras_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  REPLAY_CHECK  : false;/  REPLAY_CHECK  : true;/' $< > $@
	grep -q '^  REPLAY_CHECK  : true;' $@

$(MODEL_DIR)/ras_pipeline_replay.c: $(MODEL_DIR)/ras_pipeline_replay.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
