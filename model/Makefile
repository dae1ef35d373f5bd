# Protocol models

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_SOURCE := $(MODEL_ROOT)/model/murphi
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_NAMES := messages pipeline
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16 -pthread
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# The message model checks liveness itself, the cycle model relies on stuttering.
MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_pipeline := stuttering

# Switches that restore an earlier rule, each with a recorded counterexample
MODEL_SWITCHES_messages := WRITE_SEEN_RULE WRITE_SEEN_IN_LOOKUP WORDS_BY_LEADER RULE2_WAITS_FOR_COMMANDS \
  RULE2_WAITS_FOR_BANK_WRITE WRITE_HIT_PINS VICTIM_SEES_LOOKUPS TAG_AFTER_WORDS FILL_ABORT_ON_WRITE \
  RESET_CLEARS_VALID DATAPATH_RESET_WITH_CORE
MODEL_SWITCHES_pipeline := NO_HOLD_INSIDE_WINDOW REWIND_BY_LOAD_LOG HOLD_BLOCKS_LOADS RECALL_STALLED_RAW \
  VICTIM_SEES_LOOKUPS VALID_READ_AT_COMPARE WRITE_HIT_PINS

.PHONY: model model-counterexamples model-tools $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))
	@echo "model: all protocol models passed"

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# Generate, compile and check one model
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_SOURCE)/%.m model-tools
	@echo "model $*: generating verifier"
	@rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) \
	  --output $(MODEL_BUILD)/$*.c $<
	@echo "model $*: compiling"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	@echo "model $*: checking, limit $(MODEL_TIMEOUT) s, log $(MODEL_BUILD)/$*.log"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 & \
	pid=$$!; last=; \
	while kill -0 $$pid 2> /dev/null; do \
	  sleep 5; \
	  line=$$(grep "states explored" $(MODEL_BUILD)/$*.log | tail -n 1); \
	  if [ -n "$$line" ] && [ "$$line" != "$$last" ]; then echo "model $*: $$(( $$(date +%s) - start )) s,$${line#*:}"; fi; \
	  last=$$line; \
	done; \
	wait $$pid; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A 2 "error trace for" $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL after $$elapsed s, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$elapsed s,$$(grep "states, " $(MODEL_BUILD)/$*.log)"

# Reproduce every recorded counterexample; a switch whose model passes is an error
model-counterexamples: model-tools
	@mkdir -p $(MODEL_BUILD)/counterexamples
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  case $$name in messages) switches="$(MODEL_SWITCHES_messages)"; deadlock=$(MODEL_DEADLOCK_messages);; \
	    pipeline) switches="$(MODEL_SWITCHES_pipeline)"; deadlock=$(MODEL_DEADLOCK_pipeline);; esac; \
	  for switch in $$switches; do \
	    variant=$(MODEL_BUILD)/counterexamples/$${name}_$$switch; \
	    sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL_SOURCE)/$$name.m > $$variant.m; \
	    if ! grep -q "^  $$switch: false;" $$variant.m; then echo "model $$name $$switch: switch not found"; exit 1; fi; \
	    echo "model $$name $$switch: checking"; \
	    rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --output $$variant.c $$variant.m || exit 1; \
	    $(MODEL_CC) $(MODEL_CFLAGS) -o $$variant $$variant.c || exit 1; \
	    timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "error trace for" $$variant.log; then \
	      echo "model $$name $$switch: counterexample,$$(grep -A 2 "error trace for" $$variant.log | tail -n 1)"; \
	    else \
	      echo "model $$name $$switch: FAIL, no counterexample (exit $$status)"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
