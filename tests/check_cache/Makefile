# Check cache unit testbench

SHELL := /bin/bash

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/check_cache_unit
THREADS ?= 4

RTL ?= $(addprefix $(ROOT)/rtl/,check_cache.sv cache_state.sv cache_lookup.sv cache_fill_unit.sv cache_write_queue.sv)
WRAPPERS ?= $(addprefix $(ROOT)/rtl/,sram_bank.sv sram_tag.sv clock_gate.sv)
MODELS ?= $(sort $(wildcard $(ROOT)/tb/models/*.v $(ROOT)/tb/models/*.sv))
BENCH := $(CURDIR)/check_cache_tb.sv
SOURCES := $(RTL) $(WRAPPERS) $(MODELS) $(BENCH)
WAIVERS := $(CURDIR)/waivers.vlt

.PHONY: all run lint sources clean

all: run

sources:
	@for file in $(RTL) $(WRAPPERS) $(BENCH); do \
	  test -f $$file || { echo "check_cache unit: missing $$file"; exit 1; }; \
	done
	@test -n "$(MODELS)" || { echo "check_cache unit: no macro models in $(ROOT)/tb/models"; exit 1; }

lint: sources
	@echo "check_cache unit: lint"
	verilator --lint-only -Wall --top-module check_cache $(WAIVERS) $(RTL) $(WRAPPERS) $(MODELS)

$(BUILD)/obj/check_cache_tb: $(SOURCES) $(WAIVERS) | sources
	@echo "check_cache unit: build"
	@mkdir -p $(BUILD)
	@verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --top-module check_cache_tb \
	  --Mdir $(BUILD)/obj -o check_cache_tb $(WAIVERS) $(SOURCES) > $(BUILD)/build.log 2>&1 \
	  || { tail -40 $(BUILD)/build.log; echo "check_cache unit: FAIL (build)"; exit 1; }

run: $(BUILD)/obj/check_cache_tb
	@echo "check_cache unit: run"
	@$(BUILD)/obj/check_cache_tb | tee $(BUILD)/run.log; status=$${PIPESTATUS[0]}; \
	  grep -q "check_cache unit: PASS" $(BUILD)/run.log && test $$status -eq 0 || { echo "check_cache unit: FAIL"; exit 1; }

clean:
	rm -rf $(BUILD)
