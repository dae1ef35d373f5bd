# Reorder buffer unit testbench

SHELL := /bin/bash

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/reorder_unit
THREADS ?= 4

RTL ?= $(addprefix $(ROOT)/rtl/,iecc_pkg.sv reorder_buffer.sv reorder_slots.sv reorder_drain.sv reorder_output.sv)
WRAPPERS ?= $(addprefix $(ROOT)/rtl/,clock_gate.sv sram_reorder.sv)
MODELS ?= $(addprefix $(ROOT)/tb/models/,fakeregfile_128x64.v asap7_cells.v)
BENCH := $(CURDIR)/reorder_buffer_tb.sv
SOURCES := $(RTL) $(WRAPPERS) $(MODELS) $(BENCH)

.PHONY: all run lint sources clean

all: run

sources:
	@for file in $(SOURCES); do \
	  test -f $$file || { echo "reorder unit: missing $$file"; exit 1; }; \
	done

lint: sources
	@echo "reorder unit: lint"
	verilator --lint-only -Wall --top-module reorder_buffer $(CURDIR)/lint.vlt $(RTL) $(WRAPPERS) $(MODELS)

$(BUILD)/obj/reorder_buffer_tb: $(SOURCES) | sources
	@echo "reorder unit: build"
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --top-module reorder_buffer_tb \
	  $(CURDIR)/lint.vlt --Mdir $(BUILD)/obj -o reorder_buffer_tb $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || { tail -40 $(BUILD)/build.log; echo "reorder unit: FAIL (build)"; exit 1; }

run: $(BUILD)/obj/reorder_buffer_tb
	@echo "reorder unit: run"
	@$(BUILD)/obj/reorder_buffer_tb | tee $(BUILD)/run.log; status=$${PIPESTATUS[0]}; \
	  grep -q "reorder unit: PASS" $(BUILD)/run.log && test $$status -eq 0 || { echo "reorder unit: FAIL"; exit 1; }

clean:
	rm -rf $(BUILD)
