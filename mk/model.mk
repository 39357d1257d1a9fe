# murphi models, run outside ci

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_THREADS ?= 2
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_DIR     := $(BUILD)/model
MODELS        := messages pipeline

# the clock rule of the pipeline is always enabled, so its deadlock check is the liveness property
messages.flags := --deadlock-detection stuck
pipeline.flags := --deadlock-detection off

.PHONY: model model-variants model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "make model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null 2>&1 || { echo "make model: $(MODEL_CC) not found"; exit 1; }

model: $(MODELS:%=$(MODEL_DIR)/%.log)

.PRECIOUS: $(STAMPS)/model-%.sha

$(STAMPS)/model-%.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --var FLAGS="$($*.flags) $(MODEL_THREADS) $(MODEL_CFLAGS)" model/murphi/$*.m

$(MODEL_DIR)/%.log: $(STAMPS)/model-%.sha | model-tools
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MODEL_THREADS) $($*.flags) --output $(MODEL_DIR)/$*.c model/murphi/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@rm -f $@
	@$(MODEL_DIR)/$* > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  echo "make model: $* failed (exit $$status), trace in $@.run"; \
	  grep -m5 -E "failed|deadlock|liveness|read of undefined" $@.run; \
	  exit 1; \
	fi
	@mv $@.run $@
	@echo "$*: $$(grep -E 'states, .* rules fired' $@ | sed 's/^[[:space:]]*//')"

# each variant switches one rule off and must fail with the named error
MODEL_VARIANTS := \
  messages_verdict_register \
  messages_two_grants \
  messages_eviction_overtaken \
  messages_shared_output_queue \
  messages_hold_deadlock \
  messages_uncorrectable_presence \
  pipeline_verdict_register \
  pipeline_written_hidden \
  pipeline_table_open_ports

messages_verdict_register.model       := messages
messages_verdict_register.set         := VERDICT_TABLE=false ERRORS=0
messages_verdict_register.expect      := denied request invalidates nothing
messages_two_grants.model             := messages
messages_two_grants.set               := ONE_OWNERSHIP_GRANT=false
messages_two_grants.expect            := probes take effect in grant order
messages_eviction_overtaken.model     := messages
messages_eviction_overtaken.set       := EVICTION_BEFORE_PROBE=false
messages_eviction_overtaken.expect    := leaves before the probe message
messages_shared_output_queue.model    := messages
messages_shared_output_queue.set      := SPLIT_OUTPUT_QUEUE=false TABLE_WRITES=0 ERRORS=0
messages_shared_output_queue.expect   := deadlock
messages_hold_deadlock.model             := messages
messages_hold_deadlock.set               := SPLIT_OUTPUT_QUEUE=false EVICTION_BEFORE_PROBE=false EVICTION_SLOTS=1 TABLE_WRITES=0 ERRORS=0
messages_hold_deadlock.expect            := deadlock
messages_uncorrectable_presence.model := messages
messages_uncorrectable_presence.set   := UNCORRECTABLE_ALL_HOSTS=false TABLE_WRITES=0
messages_uncorrectable_presence.expect := held the block before the probe still holds it
pipeline_verdict_register.model       := pipeline
pipeline_verdict_register.set         := VERDICT_TABLE=false
pipeline_verdict_register.expect      := reads its own probe's verdict
pipeline_written_hidden.model         := pipeline
pipeline_written_hidden.set           := WRITTEN_STAY_VISIBLE=false
pipeline_written_hidden.expect        := B5 view equals the serial directory
pipeline_table_open_ports.model       := pipeline
pipeline_table_open_ports.set         := PORTS_STOP_FOR_TABLE=false
pipeline_table_open_ports.expect      := grant read equals the serial table

model-variants: $(MODEL_VARIANTS:%=$(MODEL_DIR)/variants/%.log)

$(MODEL_DIR)/variants/%.log: FORCE | model-tools
	@mkdir -p $(@D)
	@cp model/murphi/$($*.model).m $(@D)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(@D)/$*.m || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i -E "s/^  $$name: .*;/  $$name: $$value;/" $(@D)/$*.m; \
	done
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) $($($*.model).flags) --output $(@D)/$*.c $(@D)/$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(@D)/$* $(@D)/$*.c -lpthread
	@rm -f $@
	@if $(@D)/$* > $@.run 2>&1; then echo "$*: no counterexample found"; exit 1; fi
	@grep -q "$($*.expect)" $@.run || { echo "$*: failed on another error"; grep -m3 -E "failed|deadlock|undefined" $@.run; exit 1; }
	@mv $@.run $@
	@echo "$*: $($*.expect) ($$(grep -c '^Rule' $@) steps)"
