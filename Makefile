# CUTWORK-IECC

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include scripts/gatesim.mk
include scripts/measure.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
LEVELS := check_cache iecc

.PHONY: help lint units bench model ci ci-signoff ci-sources ci-early signoff views

help:
	@echo "make ci        checks run on every landing (about 20 minutes)"
	@echo "make lint      Verilator lint of the RTL"
	@echo "make units     unit testbenches of the codec, partition, sequencer and reorder buffer"
	@echo "make bench     top-level testbench, every run"
	@echo "make model     Murphi protocol models (needs the Debian package rumur)"
	@echo "make signoff   every level from RTL to GDS, then the sign-off command and the project's own checks"
	@echo "make views     hand-off views of both levels in build/views"

# Lint the RTL
lint:
	@echo "[lint] verilator"
	@verilator --lint-only -Wall -Wno-fatal --top-module iecc \
	  $$(python3 -c "import json; print(' '.join(json.load(open('designs/iecc.json'))['files']))") tb/models/*.v

# Run the unit testbenches
units:
	$(MAKE) -f tests/codec/Makefile codec
	$(MAKE) -C tests/check_cache
	$(MAKE) -C tests/check_sequencer
	$(MAKE) -C tests/reorder_buffer

# Run the top-level testbench
bench:
	$(MAKE) -C tests/bench bench runs

# Check the protocol models
model:
	$(MAKE) -C model model

# Judge the sources of both levels: lock, design, bench and mutants, then the four-state runs on the RTL
ci-signoff: ci-sources gatesim-rtl

ci-sources:
	@for level in $(LEVELS); do \
	  echo "[ci] signoff $$level: lock, design, bench, coverage, mutants"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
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

# Build both levels to GDS, then run the sign-off command on each and the project's own checks. Every step runs,
# and the target fails at the end if any of them failed.
PROJECT_CHECKS = gatesim gatesim-broken measure measure-faults bumps-fault-iecc
SIGNOFF_STEPS = signoff-check_cache signoff-iecc $(PROJECT_CHECKS)

signoff: final-check_cache abstract-check_cache final-iecc
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "[signoff] $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "[signoff] failed:$$failed"; exit 1; fi; \
	echo "[signoff] every level and check passed"

signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --out build/signoff/$*

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF and the constraints of each mode
VIEWS_DIR = build/views

views: final-check_cache abstract-check_cache final-iecc abstract-iecc
	@for level in $(LEVELS); do \
	  results=$(BUILD_DIR)/$$level/results/asap7/$$level/base; \
	  mkdir -p $(VIEWS_DIR)/$$level; \
	  cp $$results/6_final.gds $(VIEWS_DIR)/$$level/$$level.gds; \
	  cp $$results/$$level.lef $(VIEWS_DIR)/$$level/$$level.lef; \
	  for corner in slow fast typ; do cp $$results/$${level}_$$corner.lib $(VIEWS_DIR)/$$level/; done; \
	  cp $$results/6_final.v $(VIEWS_DIR)/$$level/$$level.v; \
	  cp $$results/6_final.spef $(VIEWS_DIR)/$$level/$$level.spef; \
	  cp constraints/$${level}_func_*.sdc constraints/$${level}_scan_shift.sdc $(VIEWS_DIR)/$$level/; \
	  echo "[views] $$level: $$(ls $(VIEWS_DIR)/$$level | tr '\n' ' ')"; \
	done

# Run the source checks beside the flow, which takes most of the time
ci:
	$(MAKE) --no-print-directory -j2 ci-signoff ci-early VIEW_STAGE=3_place
	@echo "[ci] all checks passed"
