# Check sequencer unit testbench

SHELL := /bin/bash

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/sequencer_unit
THREADS ?= 4

RTL ?= $(addprefix $(ROOT)/rtl/,iecc_pkg.sv priority_encoder.sv pending_arbiter.sv slot_table.sv pending_table.sv \
  write_beat_fifo.sv write_queue.sv hit_queue.sv read_arbiter.sv check_sequencer.sv request_mapper.sv)
WRAPPERS ?= $(ROOT)/rtl/clock_gate.sv

# Use the clock gate cell model here until the shared models carry one
CELL_MODEL := $(if $(shell grep -ls "module ICGx1_ASAP7_75t_L" $(ROOT)/tb/models/* 2>/dev/null),,$(CURDIR)/ICGx1_ASAP7_75t_L.sv)
BENCH := $(CURDIR)/check_sequencer_tb.sv
SOURCES := $(RTL) $(WRAPPERS) $(CELL_MODEL) $(BENCH)

.PHONY: all run lint sources clean

all: run

sources:
	@for file in $(SOURCES); do \
	  test -f $$file || { echo "sequencer unit: missing $$file"; exit 1; }; \
	done

lint: sources
	@echo "sequencer unit: lint"
	@for entries in 16 32 48; do \
	  verilator --lint-only -Wall --top-module check_sequencer -GPENDING_ENTRIES=$$entries $(CURDIR)/lint.vlt \
	    $(RTL) $(WRAPPERS) $(CELL_MODEL) || exit 1; \
	done
	@verilator --lint-only -Wall --top-module request_mapper $(CURDIR)/lint.vlt $(RTL) $(WRAPPERS) $(CELL_MODEL)

$(BUILD)/obj/check_sequencer_tb: $(SOURCES) | sources
	@echo "sequencer unit: build"
	@mkdir -p $(BUILD)
	@verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --top-module check_sequencer_tb \
	  -Wno-fatal --Mdir $(BUILD)/obj -o check_sequencer_tb $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || { tail -40 $(BUILD)/build.log; echo "sequencer unit: FAIL (build)"; exit 1; }

run: $(BUILD)/obj/check_sequencer_tb
	@echo "sequencer unit: run"
	@$(BUILD)/obj/check_sequencer_tb | tee $(BUILD)/run.log; status=$${PIPESTATUS[0]}; \
	  grep -q "check_sequencer unit: PASS" $(BUILD)/run.log && test $$status -eq 0 || { echo "sequencer unit: FAIL"; exit 1; }

clean:
	rm -rf $(BUILD)
