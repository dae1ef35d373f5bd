# Project measurements beside sign-off

MEASURE_MAKEFILE := $(firstword $(MAKEFILE_LIST))
MEASURE_DIR ?= $(BUILD_DIR)/measure
MEASURE_PYTHON ?= python3
MEASURE_STA ?= sta
MEASURE_OPENROAD ?= openroad
MEASURE_JOBS ?= 2
MEASURE_SCRIPTS := $(PROJECT_ROOT)/scripts/measure

# Pick each corner's Liberty: the cells that synthesis may use, and every memory's single view
MEASURE_CORNERS ?= slow fast
MEASURE_LIB_CORNER_slow := SS
MEASURE_LIB_CORNER_fast := FF
MEASURE_LIB_CORNER_typ := TT
MEASURE_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEASURE_VTS ?= LVT SLVT
MEASURE_CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
MEASURE_MACRO_LIBS := $(addprefix $(MEASURE_NLDM)/,fakeram_256x64.lib fakeram7_128x64.lib fakeregfile_128x64.lib)
measure_libs = $(foreach vt,$(MEASURE_VTS),$(foreach group,$(MEASURE_CELL_GROUPS), \
  $(wildcard $(MEASURE_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(MEASURE_LIB_CORNER_$(1))_nldm_2*.lib*))) $(MEASURE_MACRO_LIBS)

# Name the final netlists, DEFs and databases of both levels
MEASURE_NETLIST_iecc ?= $(call results,iecc)/6_final.v
MEASURE_NETLIST_check_cache ?= $(call results,check_cache)/6_final.v
MEASURE_DEF_iecc ?= $(call results,iecc)/6_final.def
MEASURE_DEF_check_cache ?= $(call results,check_cache)/6_final.def
MEASURE_DATABASE_iecc ?= $(call results,iecc)/6_final.odb
MEASURE_DATABASE_check_cache ?= $(call results,check_cache)/6_final.odb

# Take parasitics from the flow (flow), or from signoff's extraction at each corner (signoff)
MEASURE_SPEF_SOURCE ?= flow
measure_spef = $(if $(filter signoff,$(MEASURE_SPEF_SOURCE)),$(BUILD_DIR)/signoff/$(1)/parasitics/$(MEASURE_LIB_CORNER_$(2)).spef,$(call results,$(1))/6_final.spef)
MEASURE_SPEF_iecc_slow ?= $(call measure_spef,iecc,slow)
MEASURE_SPEF_iecc_fast ?= $(call measure_spef,iecc,fast)
MEASURE_SPEF_check_cache_slow ?= $(call measure_spef,check_cache,slow)
MEASURE_SPEF_check_cache_fast ?= $(call measure_spef,check_cache,fast)

# List the modes of each level
# Scan shift stays out of the flat run and the port skew. In it the clock gates' test enable is held at 1, and
# OpenSTA then passes no clock through them, so most registers would have no arrival. Sign-off times that mode
# at each level.
MEASURE_MODES_iecc ?= func_on func_off
MEASURE_MODES_check_cache ?= func_on
MEASURE_UNANNOTATED_LIMIT ?= 5

# Read IR drop from signoff's results
MEASURE_SIGNOFF_iecc ?= $(BUILD_DIR)/signoff/iecc
MEASURE_SIGNOFF_check_cache ?= $(BUILD_DIR)/signoff/check_cache

# Measure utilization on the floorplan, with the synthesized cell area
MEASURE_UTILIZATION_DATABASE ?= $(call results,iecc)/2_floorplan.odb
MEASURE_SYNTH_DATABASE ?= $(call results,iecc)/1_synth.odb

MEASURE_CHECKS := flat-timing reset-timing vt-mix utilization port-skew ir-drop
.PHONY: measure $(addprefix measure-,$(MEASURE_CHECKS)) measure-faults $(addprefix measure-fault-,$(MEASURE_CHECKS))

# Run every measurement, then list those that failed
measure:
	@mkdir -p $(MEASURE_DIR); failed=""; \
	for check in $(MEASURE_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(MEASURE_MAKEFILE) measure-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "[measure] failed:$$failed"; exit 1; fi; \
	echo "[measure] all measurements passed"

# Time both levels as one hierarchy in every mode and corner
measure-flat-timing:
	@mkdir -p $(MEASURE_DIR); set -o pipefail; echo "[measure] flat timing"; \
	$(MEASURE_PYTHON) $(MEASURE_SCRIPTS)/flat_timing.py --sta $(MEASURE_STA) --jobs $(MEASURE_JOBS) \
	  --top-netlist $(MEASURE_NETLIST_iecc) --partition-netlist $(MEASURE_NETLIST_check_cache) \
	  $(foreach mode,$(MEASURE_MODES_iecc),--mode $(mode)=$(PROJECT_ROOT)/constraints/iecc_$(mode).sdc) \
	  $(foreach corner,$(MEASURE_CORNERS),--corner $(corner) --libs '$(corner)=$(strip $(call measure_libs,$(corner)))' \
	    --top-spef $(corner)=$(MEASURE_SPEF_iecc_$(corner)) --partition-spef $(corner)=$(MEASURE_SPEF_check_cache_$(corner))) \
	  --unannotated-limit $(MEASURE_UNANNOTATED_LIMIT) --out $(MEASURE_DIR)/flat_timing \
	  | tee $(MEASURE_DIR)/flat_timing.log

# Time the assertion of each reset from its port through its synchronizers to every register and port gate, in
# every mode of the top, on both levels linked as one (or with the partition's Liberty, given no partition netlist).
# It binds at the slow corner, where every path is longest.
# Each reset lists the handshake outputs that its synchronized reset gates.
MEASURE_RESET_MODES ?= func_on func_off scan_shift flow
MEASURE_RESET_CORNER ?= slow
MEASURE_RESET_SDC_DIR ?= $(PROJECT_ROOT)/constraints
MEASURE_RESET_DIR ?= $(MEASURE_DIR)/reset_timing
# 1 keeps the clocks ideal, for a layout from before its tree
MEASURE_RESET_IDEAL_CLOCKS ?=
MEASURE_AXI_HANDSHAKES := s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid
MEASURE_RESETS := rst_n {fe_req_ready fe_wd_ready fe_rsp_valid fe_sts_valid fe_wrsp_valid sch_rd_valid sch_wr_valid \
  dp_wd_valid $(MEASURE_AXI_HANDSHAKES)} s_axil_aresetn {$(MEASURE_AXI_HANDSHAKES)}

measure-reset-timing:
	@failed=""; \
	for mode in $(MEASURE_RESET_MODES); do \
	  $(MAKE) --no-print-directory -f $(MEASURE_MAKEFILE) measure-reset-timing-$$mode || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL reset_timing:$$failed"; exit 1; fi; \
	echo "PASS reset_timing: $(MEASURE_RESET_MODES)"

measure-reset-timing-%:
	@mkdir -p $(MEASURE_RESET_DIR); echo "[measure] reset timing $* $(MEASURE_RESET_CORNER)"; \
	MODE=$* CORNER=$(MEASURE_RESET_CORNER) MODE_SDC=$(MEASURE_RESET_SDC_DIR)/iecc_$*.sdc \
	  TOP_MODULE=iecc TOP_NETLIST=$(MEASURE_NETLIST_iecc) PARTITION_MODULE=check_cache \
	  PARTITION_NETLIST=$(MEASURE_NETLIST_check_cache) \
	  TOP_SPEF=$(MEASURE_SPEF_iecc_$(MEASURE_RESET_CORNER)) PARTITION_SPEF=$(MEASURE_SPEF_check_cache_$(MEASURE_RESET_CORNER)) \
	  CORNER_LIBS='$(strip $(call measure_libs,$(MEASURE_RESET_CORNER)) $(if $(MEASURE_NETLIST_check_cache),, \
	    $(call results,check_cache)/check_cache_$(MEASURE_RESET_CORNER).lib))' RESETS='$(MEASURE_RESETS)' \
	  UNANNOTATED_LIMIT=$(MEASURE_UNANNOTATED_LIMIT) IDEAL_CLOCKS=$(MEASURE_RESET_IDEAL_CLOCKS) \
	  $(MEASURE_STA) -no_init -no_splash -threads 1 -exit $(MEASURE_SCRIPTS)/reset_timing.tcl \
	  > $(MEASURE_RESET_DIR)/$*.log 2>&1; status=$$?; \
	grep -E '^(sta_preset|rst_n|s_axil_aresetn|Ideal|No parasitics|Drivers|Loaded|PASS|FAIL|Error)' $(MEASURE_RESET_DIR)/$*.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(MEASURE_RESET_DIR)/$*.log; then \
	  echo "FAIL reset_timing: $* stopped with exit $$status; see $(MEASURE_RESET_DIR)/$*.log"; fi; \
	exit $$status

# Count cells by threshold voltage
measure-vt-mix:
	@mkdir -p $(MEASURE_DIR); set -o pipefail; echo "[measure] Vt mix"; \
	$(MEASURE_PYTHON) $(MEASURE_SCRIPTS)/vt_mix.py --limit 28 \
	  --netlist iecc=$(MEASURE_NETLIST_iecc) --netlist check_cache=$(MEASURE_NETLIST_check_cache) \
	  $(if $(wildcard $(MEASURE_DEF_iecc)),--def iecc=$(MEASURE_DEF_iecc)) \
	  $(if $(wildcard $(MEASURE_DEF_check_cache)),--def check_cache=$(MEASURE_DEF_check_cache)) \
	  | tee $(MEASURE_DIR)/vt_mix.log

# Measure the starting utilization at the top
measure-utilization:
	@mkdir -p $(MEASURE_DIR); set -o pipefail; echo "[measure] utilization"; \
	UTILIZATION_DATABASE=$(MEASURE_UTILIZATION_DATABASE) SYNTH_DATABASE=$(MEASURE_SYNTH_DATABASE) \
	  PARTITION_MODULE=check_cache \
	  TARGET_PCT=54 LOW_PCT=53.0 HIGH_PCT=55.0 \
	  $(MEASURE_OPENROAD) -no_init -no_splash -threads 1 -exit $(MEASURE_SCRIPTS)/utilization.tcl \
	  | tee $(MEASURE_DIR)/utilization.log

# Measure the clock arrival at port registers in one session for each level, mode and corner
MEASURE_SKEW_MODES_iecc ?= $(MEASURE_MODES_iecc)
MEASURE_SKEW_MODES_check_cache ?= $(MEASURE_MODES_check_cache)
MEASURE_SKEW_SESSIONS = $(foreach level,iecc check_cache,$(foreach corner,$(MEASURE_CORNERS), \
  $(foreach mode,$(MEASURE_SKEW_MODES_$(level)),$(level).$(mode).$(corner))))
measure_part = $(word $(1),$(subst ., ,$*))
measure_skew_libs = $(call measure_libs,$(2)) $(if $(filter iecc,$(1)),$(call results,check_cache)/check_cache_$(2).lib)

measure-port-skew:
	@failed=""; \
	for session in $(MEASURE_SKEW_SESSIONS); do \
	  $(MAKE) --no-print-directory -f $(MEASURE_MAKEFILE) measure-port-skew-$$session || failed="$$failed $$session"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL port_skew:$$failed"; exit 1; fi; \
	echo "PASS port_skew: $(MEASURE_SKEW_SESSIONS)"

measure-port-skew-%:
	@mkdir -p $(MEASURE_DIR)/port_skew; echo "[measure] port skew $(subst ., ,$*)"; \
	SKEW_DATABASE=$(MEASURE_DATABASE_$(call measure_part,1)) LEVEL=$(call measure_part,1) \
	  MODE=$(call measure_part,2) CORNER=$(call measure_part,3) \
	  MODE_SDC=$(PROJECT_ROOT)/constraints/$(call measure_part,1)_$(call measure_part,2).sdc \
	  SPEF=$(MEASURE_SPEF_$(call measure_part,1)_$(call measure_part,3)) \
	  CORNER_LIBS='$(strip $(call measure_skew_libs,$(call measure_part,1),$(call measure_part,3)))' \
	  SHARE_PCT=5 LEAST_PS=30 UNANNOTATED_LIMIT=$(MEASURE_UNANNOTATED_LIMIT) \
	  $(MEASURE_OPENROAD) -no_init -no_splash -threads 1 -exit $(MEASURE_SCRIPTS)/port_skew.tcl \
	  > $(MEASURE_DIR)/port_skew/$*.log 2>&1; status=$$?; \
	grep -E '^(Port|Window|Drivers|Loaded|Clocked|Clock|Registers|  [0-9]+ port|  window|  no port|PASS|FAIL|Error)' $(MEASURE_DIR)/port_skew/$*.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(MEASURE_DIR)/port_skew/$*.log; then \
	  echo "FAIL port_skew: $* stopped with exit $$status; see $(MEASURE_DIR)/port_skew/$*.log"; fi; \
	exit $$status

# Scale signoff's static drop to 1.25 times the peak workload
measure-ir-drop:
	@mkdir -p $(MEASURE_DIR); set -o pipefail; echo "[measure] IR drop"; \
	$(MEASURE_PYTHON) $(MEASURE_SCRIPTS)/ir_drop.py \
	  --top-report $(MEASURE_SIGNOFF_iecc)/report.json --top-config $(PROJECT_ROOT)/signoff/iecc.toml \
	  --top-netlist $(MEASURE_NETLIST_iecc) --top-run-log $(MEASURE_SIGNOFF_iecc)/activity/run.log \
	  --partition-report $(MEASURE_SIGNOFF_check_cache)/report.json \
	  --partition-config $(PROJECT_ROOT)/signoff/check_cache.toml \
	  --partition-netlist $(MEASURE_NETLIST_check_cache) \
	  --partition-run-log $(MEASURE_SIGNOFF_check_cache)/activity/run.log \
	  | tee $(MEASURE_DIR)/ir_drop.log

# Show that each measurement fails on a bad input. A target passes only when the measurement exits non-zero
# with the expected message.
MEASURE_FAULTS := $(MEASURE_DIR)/faults

define expect_failure
	@mkdir -p $(MEASURE_FAULTS); echo "[measure] fault $(1): $(2)"; \
	$(MAKE) --no-print-directory -f $(MEASURE_MAKEFILE) $(3) > $(MEASURE_FAULTS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS)' $(MEASURE_FAULTS)/$(1).log | tail -n 4; \
	if [ $$status -eq 0 ]; then echo "[measure] fault $(1): not detected"; exit 1; fi; \
	if ! grep -q -- '$(4)' $(MEASURE_FAULTS)/$(1).log; then \
	  echo "[measure] fault $(1): failed, but without '$(4)'; see $(MEASURE_FAULTS)/$(1).log"; exit 1; fi; \
	echo "[measure] fault $(1): detected"
endef

measure-faults: $(addprefix measure-fault-,$(MEASURE_CHECKS))

measure-fault-flat-timing:
	@mkdir -p $(MEASURE_FAULTS); \
	printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "check_cache"' '*DATE "0"' '*VENDOR "0"' '*PROGRAM "0"' '*VERSION "0"' \
	  '*DESIGN_FLOW "NAME_SCOPE LOCAL"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' \
	  '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 HENRY' '' '*D_NET no_such_net 0.1' '*CONN' '*I no_such_cell:A I' '*CAP' \
	  '1 no_such_net 0.1' '*END' > $(MEASURE_FAULTS)/tiny.spef
	$(call expect_failure,flat-timing,a tiny SPEF of one unknown net for the partition,measure-flat-timing \
	  MEASURE_SPEF_check_cache_slow=$(MEASURE_FAULTS)/tiny.spef MEASURE_CORNERS=slow MEASURE_MODES_iecc=func_on \
	  MEASURE_DIR=$(MEASURE_FAULTS)/run,lack parasitics)

measure-fault-reset-timing:
	@mkdir -p $(MEASURE_FAULTS)/constraints; \
	sed '/sta_preset_clear_arcs_enabled/d' $(PROJECT_ROOT)/constraints/iecc_func_on.sdc > $(MEASURE_FAULTS)/constraints/iecc_func_on.sdc
	$(call expect_failure,reset-timing,the functional constraints without timing through asynchronous set and clear, \
	  measure-reset-timing MEASURE_RESET_SDC_DIR=$(MEASURE_FAULTS)/constraints MEASURE_RESET_MODES=func_on \
	  MEASURE_RESET_DIR=$(MEASURE_FAULTS)/run/reset_timing,reached by no timed path)

measure-fault-vt-mix:
	@mkdir -p $(MEASURE_FAULTS); sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' $(MEASURE_NETLIST_iecc) > $(MEASURE_FAULTS)/iecc_slvt.v
	$(call expect_failure,vt-mix,every LVT cell of the top swapped for SLVT,measure-vt-mix \
	  MEASURE_NETLIST_iecc=$(MEASURE_FAULTS)/iecc_slvt.v MEASURE_DEF_iecc= MEASURE_DEF_check_cache= \
	  MEASURE_DIR=$(MEASURE_FAULTS)/run,above 28%)

measure-fault-utilization:
	$(call expect_failure,utilization,the partition's floorplan given as the top's,measure-utilization \
	  MEASURE_UTILIZATION_DATABASE=$(call results,check_cache)/2_floorplan.odb \
	  MEASURE_DIR=$(MEASURE_FAULTS)/run,this is not the top level)

measure-fault-port-skew:
	$(call expect_failure,port-skew,the partition's parasitics given for the top,measure-port-skew \
	  MEASURE_SPEF_iecc_slow=$(MEASURE_SPEF_check_cache_slow) MEASURE_CORNERS=slow MEASURE_SKEW_MODES_iecc=func_on \
	  MEASURE_SKEW_MODES_check_cache= MEASURE_DIR=$(MEASURE_FAULTS)/run,lack parasitics)

measure-fault-ir-drop:
	@mkdir -p $(MEASURE_FAULTS)/signoff/activity; \
	sed 's|"drop/VDD_SW"|"drop/VDD_SW_unread"|' $(MEASURE_SIGNOFF_iecc)/report.json > $(MEASURE_FAULTS)/signoff/report.json; \
	cp $(MEASURE_SIGNOFF_iecc)/activity/run.log $(MEASURE_FAULTS)/signoff/activity/run.log
	$(call expect_failure,ir-drop,report.json without the top's VDD_SW drop,measure-ir-drop \
	  MEASURE_SIGNOFF_iecc=$(MEASURE_FAULTS)/signoff MEASURE_DIR=$(MEASURE_FAULTS)/run,gives no drop for VDD_SW)
