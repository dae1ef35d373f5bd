# Gate-level simulations: scan shift, power-down and power-up, and known outputs after reset

GATESIM_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(dir $(GATESIM_MAKEFILE))..)
GATESIM_DIR ?= $(PROJECT_ROOT)/build/gatesim
GATESIM_SCRIPTS := $(PROJECT_ROOT)/scripts/gatesim
GATESIM_PYTHON ?= python3 -B

# Netlists and chain lists; the final netlists by default, or any stage written with gatesim-netlist-LEVEL
GATESIM_STAGE ?= 6_final
GATESIM_RESULTS_iecc ?= $(PROJECT_ROOT)/build/iecc/results/asap7/iecc/base
GATESIM_RESULTS_check_cache ?= $(PROJECT_ROOT)/build/check_cache/results/asap7/check_cache/base
NETLIST_iecc ?= $(GATESIM_RESULTS_iecc)/$(GATESIM_STAGE).v
NETLIST_check_cache ?= $(GATESIM_RESULTS_check_cache)/$(GATESIM_STAGE).v
CHAINS_iecc ?= $(GATESIM_RESULTS_iecc)/scan_chains.txt
CHAINS_check_cache ?= $(GATESIM_RESULTS_check_cache)/scan_chains.txt

# Simulators for the shift. Icarus is four-state but runs the top at about 0.35 cycles a second in shift, so the top
# runs in Verilator, twice from different random initial states, and a chain output that differs between the two
# runs stands for an X.
SCAN_SIMULATOR_iecc ?= verilator
SCAN_SIMULATOR_check_cache ?= icarus

# Wall-time limits in seconds; a run that exceeds its limit fails
GATESIM_TIMEOUT_SCAN ?= 1500
GATESIM_TIMEOUT_POWER ?= 1500
GATESIM_TIMEOUT_RESET ?= 600

# Faults for the runs that must fail: the chain that loses a flop, the output whose flop loses its reset,
# and the partition output whose clamp is bypassed
BROKEN_CHAIN ?= 3
BROKEN_CHAIN_check_cache ?= 1
BROKEN_RESET_PORT_iecc ?= pwr_off_ack
BROKEN_RESET_PORT_check_cache ?= result_valid
UNCLAMPED_PORT ?= lookup_block

partition_args = --partition-netlist $(NETLIST_check_cache)

.PHONY: gatesim scan-sim scan-sim-iecc scan-sim-check_cache scan-sim-broken
.PHONY: power-sim power-sim-rtl power-sim-unclamped reset-sim reset-sim-iecc reset-sim-check_cache reset-sim-rtl
.PHONY: reset-sim-broken reset-sim-rtl-broken gatesim-broken gatesim-clean gatesim-rtl

# Every gate-level check, then every run that must catch its fault
gatesim: scan-sim power-sim reset-sim
gatesim-broken: scan-sim-broken power-sim-unclamped reset-sim-broken

# Fast four-state runs on the RTL, for continuous integration
gatesim-rtl: reset-sim-rtl power-sim-rtl

# Scan shift through every chain
scan-sim: scan-sim-check_cache scan-sim-iecc

scan-sim-check_cache:
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/scan_shift.py --level check_cache --netlist $(NETLIST_check_cache) \
	  --chains $(CHAINS_check_cache) --simulator $(SCAN_SIMULATOR_check_cache) --timeout $(GATESIM_TIMEOUT_SCAN) \
	  --out $(GATESIM_DIR)/scan-check_cache

scan-sim-iecc:
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/scan_shift.py --level iecc --netlist $(NETLIST_iecc) $(partition_args) \
	  --chains $(CHAINS_iecc) --partition-chains $(CHAINS_check_cache) --simulator $(SCAN_SIMULATOR_iecc) \
	  --timeout $(GATESIM_TIMEOUT_SCAN) --out $(GATESIM_DIR)/scan-iecc

# A netlist copy with one flop skipped in a chain must fail
scan-sim-broken:
	@mkdir -p $(GATESIM_DIR)/scan-broken
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/break_netlist.py --netlist $(NETLIST_check_cache) \
	  --output $(GATESIM_DIR)/scan-broken/check_cache_broken.v scan --chains $(CHAINS_check_cache) \
	  --chain $(BROKEN_CHAIN_check_cache)
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/scan_shift.py --level check_cache --expect-fail \
	  --netlist $(GATESIM_DIR)/scan-broken/check_cache_broken.v --chains $(CHAINS_check_cache) \
	  --simulator $(SCAN_SIMULATOR_check_cache) \
	  --timeout $(GATESIM_TIMEOUT_SCAN) --out $(GATESIM_DIR)/scan-broken/check_cache
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/break_netlist.py --netlist $(NETLIST_iecc) \
	  --output $(GATESIM_DIR)/scan-broken/iecc_broken.v scan --chains $(CHAINS_iecc) --chain $(BROKEN_CHAIN)
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/scan_shift.py --level iecc --expect-fail \
	  --netlist $(GATESIM_DIR)/scan-broken/iecc_broken.v $(partition_args) --chains $(CHAINS_iecc) \
	  --partition-chains $(CHAINS_check_cache) --simulator $(SCAN_SIMULATOR_iecc) \
	  --timeout $(GATESIM_TIMEOUT_SCAN) --out $(GATESIM_DIR)/scan-broken/iecc

# Power-down and power-up with the partition's outputs unknown while VDD_SW is off
power-sim:
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/power_cycle.py --netlist $(NETLIST_iecc) $(partition_args) \
	  --timeout $(GATESIM_TIMEOUT_POWER) --out $(GATESIM_DIR)/power

# The same bench on the RTL, which takes seconds
power-sim-rtl:
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/power_cycle.py --timeout 300 --out $(GATESIM_DIR)/power-rtl

# A netlist copy with one clamp bypassed must fail
power-sim-unclamped:
	@mkdir -p $(GATESIM_DIR)/power-unclamped
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/break_netlist.py --netlist $(NETLIST_iecc) \
	  --output $(GATESIM_DIR)/power-unclamped/iecc_unclamped.v unclamp --port $(UNCLAMPED_PORT)
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/power_cycle.py --expect-fail \
	  --netlist $(GATESIM_DIR)/power-unclamped/iecc_unclamped.v $(partition_args) \
	  --timeout $(GATESIM_TIMEOUT_POWER) --out $(GATESIM_DIR)/power-unclamped

# Every output known after reset
reset-sim: reset-sim-check_cache reset-sim-iecc

reset-sim-check_cache:
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/reset_check.py --level check_cache --netlist $(NETLIST_check_cache) \
	  --timeout $(GATESIM_TIMEOUT_RESET) --out $(GATESIM_DIR)/reset-check_cache

reset-sim-iecc:
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/reset_check.py --level iecc --netlist $(NETLIST_iecc) $(partition_args) \
	  --timeout $(GATESIM_TIMEOUT_RESET) --out $(GATESIM_DIR)/reset-iecc

# The same check on the RTL of both levels, which takes seconds
reset-sim-rtl:
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/reset_check.py --level check_cache --timeout 120 \
	  --out $(GATESIM_DIR)/reset-rtl-check_cache
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/reset_check.py --level iecc --timeout 120 --out $(GATESIM_DIR)/reset-rtl-iecc

# Netlist copies with one flop's reset removed, and an RTL copy without the power state's reset, must fail
reset-sim-broken:
	@mkdir -p $(GATESIM_DIR)/reset-broken
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/break_netlist.py --netlist $(NETLIST_check_cache) \
	  --output $(GATESIM_DIR)/reset-broken/check_cache_broken.v reset --port $(BROKEN_RESET_PORT_check_cache)
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/reset_check.py --level check_cache \
	  --expect-fail --expect-port $(BROKEN_RESET_PORT_check_cache) --netlist $(GATESIM_DIR)/reset-broken/check_cache_broken.v --timeout $(GATESIM_TIMEOUT_RESET) \
	  --out $(GATESIM_DIR)/reset-broken/check_cache
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/break_netlist.py --netlist $(NETLIST_iecc) \
	  --output $(GATESIM_DIR)/reset-broken/iecc_broken.v reset --port $(BROKEN_RESET_PORT_iecc)
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/reset_check.py --level iecc --expect-fail \
	  --expect-port $(BROKEN_RESET_PORT_iecc) --netlist $(GATESIM_DIR)/reset-broken/iecc_broken.v $(partition_args) --timeout $(GATESIM_TIMEOUT_RESET) \
	  --out $(GATESIM_DIR)/reset-broken/iecc

reset-sim-rtl-broken:
	@mkdir -p $(GATESIM_DIR)/reset-rtl-broken
	sed '/state <= STATE_OFF;/d' $(PROJECT_ROOT)/rtl/power_control.sv > $(GATESIM_DIR)/reset-rtl-broken/power_control.sv
	@! cmp -s $(PROJECT_ROOT)/rtl/power_control.sv $(GATESIM_DIR)/reset-rtl-broken/power_control.sv \
	  || { echo "reset-sim-rtl-broken: the reset of state was not found in rtl/power_control.sv"; exit 1; }
	$(GATESIM_PYTHON) $(GATESIM_SCRIPTS)/reset_check.py --level iecc --expect-fail --expect-port pwr_off_ack --timeout 120 \
	  --rtl-override $(GATESIM_DIR)/reset-rtl-broken/power_control.sv --out $(GATESIM_DIR)/reset-rtl-broken/iecc

# Write a netlist of any stored database into the gate-level folder, for example GATESIM_DB=3_place
GATESIM_DB ?= 3_place

gatesim-netlist-%:
	@mkdir -p $(GATESIM_DIR)/netlists
	printf 'read_db %s\nwrite_verilog %s\n' $(GATESIM_RESULTS_$*)/$(GATESIM_DB).odb \
	  $(GATESIM_DIR)/netlists/$*_$(GATESIM_DB).v > $(GATESIM_DIR)/netlists/write_$*.tcl
	openroad -no_init -no_splash -exit $(GATESIM_DIR)/netlists/write_$*.tcl
	@echo "gatesim: wrote $(GATESIM_DIR)/netlists/$*_$(GATESIM_DB).v"

gatesim-clean:
	rm -rf $(GATESIM_DIR)
