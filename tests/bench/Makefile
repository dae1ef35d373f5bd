# Top-level testbench

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/bench
PYTHON ?= python3
PERIOD_NS ?= 1.111
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Runs when designs/iecc.json names none
DEFAULT_RUNS := +test=stream +test=latency +test=errors +test=workload +test=hazards +test=resets +test=power \
	+test=registers +test=backpressure +test=random,+seed=1 +test=random,+seed=2 +test=random,+seed=3

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module iecc_tb -o bench \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--x-initial unique --x-assign unique -DFUNCTIONAL --build-jobs 4 \
	-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

.PHONY: bench runs clean

bench:
	@mkdir -p $(BUILD)/cells
	@cd $(ROOT) && \
	if [ -f designs/iecc.json ]; then \
	  rtl=$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/iecc.json"))["files"]))') || exit 1; \
	  echo "bench: RTL list from designs/iecc.json"; \
	else \
	  rtl="rtl/iecc_pkg.sv $$(ls rtl/*_pkg.sv | grep -v '^rtl/iecc_pkg.sv$$' | tr '\n' ' ') $$(ls rtl/*.sv | grep -v '_pkg.sv$$' | tr '\n' ' ')"; \
	  echo "bench: RTL list from rtl/*.sv"; \
	fi; \
	for file in $$rtl; do [ -f "$$file" ] || { echo "bench: missing RTL file $$file"; exit 1; }; done; \
	models=$$(ls tb/models/*.v 2>/dev/null | tr '\n' ' '); \
	for macro in $$(grep -ohE '\b(fakeram|fakeregfile)[0-9a-z_]*x[0-9]+\b' $$rtl | sort -u); do \
	  grep -qsE "^\s*module\s+$$macro\b" $$models || { echo "bench: no model for macro $$macro in tb/models"; exit 1; }; \
	done; \
	missing=""; \
	for cell in $$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' $$rtl | sort -u); do \
	  grep -qsE "^\s*module\s+$$cell\b" $$models || missing="$$missing $$cell"; \
	done; \
	cells=""; \
	if [ -n "$$missing" ]; then \
	  echo "bench: kit models for$$missing"; \
	  [ -d "$(CELL_MODELS)" ] || { echo "bench: ASAP7 cell models not found under $(CELL_MODELS)"; exit 1; }; \
	  for flavour in $$(echo $$missing | tr ' ' '\n' | sed 's/.*_//' | sort -u); do \
	    for library in $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	      copy=$(BUILD)/cells/$$(basename $$library .v)_$$flavour.v; \
	      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$library > $$copy; \
	      cells="$$cells $$copy"; \
	    done; \
	  done; \
	fi; \
	echo "bench: verilator on $$(echo $$rtl | wc -w) RTL files"; \
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj $$rtl $$models $$cells tb/iecc_tb.sv > $(BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BUILD)/build.log; echo "bench: build failed, see $(BUILD)/build.log"; exit 1; }; \
	echo "bench: built $(BUILD)/obj/bench"

runs: bench
	@cd $(ROOT) && \
	if [ -f designs/iecc.json ]; then \
	  runs=$$($(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/iecc.json"))["bench"]["plusargs"]))') || exit 1; \
	else \
	  runs="$(DEFAULT_RUNS)"; \
	fi; \
	failed=0; total=0; \
	for run in $$runs; do \
	  args=$$(echo "$$run" | tr ',' ' '); \
	  name=$$(echo "$$run" | sed 's/+//g'); \
	  log=$(BUILD)/run.$$name.log; \
	  $(BUILD)/obj/bench $$args +verilator+seed+1 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(sed -n '/^- .*Verilog \$$finish/q;/^BENCH /p' $$log | tail -1); \
	  [ -n "$$verdict" ] || verdict=$$(grep -m 1 -E 'BENCH FAIL|%Error' $$log || echo "no verdict"); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  total=$$(echo "$$total + $${seconds:-0}" | bc); \
	  printf '%-22s %6s s  %s\n' "$$name" "$${seconds:-?}" "$$verdict"; \
	  grep '^FIGURE' $$log | sed 's/^/                                 /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "runs: $$failed failed, $$total s of run time, logs in $(BUILD)"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
