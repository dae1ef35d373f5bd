# CUTWORK-IECC

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
LEVELS := check_cache iecc

.PHONY: help lint units bench model ci ci-signoff ci-early signoff signoff-levels views clean-signoff

help:
	@echo "make ci        checks run on every landing (about 20 minutes)"
	@echo "make lint      Verilator lint of the RTL"
	@echo "make units     unit testbenches of the codec, partition, sequencer and reorder buffer"
	@echo "make bench     top-level testbench, every run"
	@echo "make model     Murphi protocol models (needs the Debian package rumur)"
	@echo "make signoff   every level from RTL to GDS, then the sign-off command and the project's own checks"

# Lint the RTL
lint:
	@echo "[lint] verilator"
	@verilator --lint-only -Wall -Wno-fatal --top-module iecc \
	  $$(python3 -c "import json; print(' '.join(json.load(open('designs/iecc.json'))['files']))") tb/models/*.v

# Run the unit testbenches
units:
	$(MAKE) -C tests/codec codec
	$(MAKE) -C tests/check_cache
	$(MAKE) -C tests/check_sequencer
	$(MAKE) -C tests/reorder_buffer

# Run the top-level testbench
bench:
	$(MAKE) -C tests/bench bench runs

# Check the protocol models
model:
	$(MAKE) -C model model

# Judge the sources of both levels: lock, design, bench and mutants
ci-signoff:
	@for level in $(LEVELS); do \
	  echo "[ci] signoff $$level: lock, design, bench, mutants"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants \
	    --out build/signoff/ci-$$level || exit 1; \
	done

# Judge each level's constraints and taps on its placed database
ci-early: ci-flow
	@echo "[ci] signoff check_cache --early"
	@$(SIGNOFF) run signoff/check_cache.toml -j $(SIGNOFF_CORES) \
	  --early $(call results,check_cache)/3_place.odb --out build/signoff/early-check_cache
	@echo "[ci] signoff iecc --early"
	@$(SIGNOFF) run signoff/iecc.toml -j $(SIGNOFF_CORES) \
	  --early $(call results,iecc)/3_3_place_gp.odb --out build/signoff/early-iecc

# Run the source checks beside the flow, which takes most of the time
ci:
	$(MAKE) --no-print-directory -j2 ci-signoff ci-early
	@echo "[ci] all checks passed"
