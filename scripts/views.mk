# Hand-off views

VIEWS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_WORK ?= $(BUILD_DIR)/views_work
VIEWS_SCRIPTS := $(PROJECT_ROOT)/scripts/views
VIEWS_LEVELS ?= check_cache iecc
VIEWS_CORNERS ?= slow fast typ

# Name the final layout, netlist and parasitics of both levels
VIEWS_DATABASE_iecc ?= $(call results,iecc)/6_final.odb
VIEWS_DATABASE_check_cache ?= $(call results,check_cache)/6_final.odb
VIEWS_NETLIST_iecc ?= $(call results,iecc)/6_final.v
VIEWS_NETLIST_check_cache ?= $(call results,check_cache)/6_final.v
VIEWS_SPEF_iecc ?= $(call results,iecc)/6_final.spef
VIEWS_SPEF_check_cache ?= $(call results,check_cache)/6_final.spef

# Read each level's modes and their constraint files from its sign-off configuration
views_config = tomllib.load(open('$(PROJECT_ROOT)/signoff/$(1).toml', 'rb'))['mode']
views_modes = $(shell python3 -c "import tomllib; print(' '.join(mode['name'] for mode in $(call views_config,$(1))))")
views_mode_sdcs = $(shell python3 -c "import tomllib; print(' '.join(sdc for mode in $(call views_config,$(1)) if mode['name'] == '$(2)' for sdc in mode['sdc']))")

# Pick each corner's Liberty as the measurements do, and the partition's model at the top. Sign-off mends the clock
# gates' falling arc, whose stock condition passes no rising edge through a gate held open by scan_en, so the
# sessions here read the same mended copy.
views_mended = $(foreach lib,$(call measure_libs,$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(VIEWS_WORK)/liberty/$(notdir $(lib))))
views_libs = $(foreach lib,$(call measure_libs,$(2)), \
    $(if $(findstring _SEQ_,$(notdir $(lib))),$(VIEWS_WORK)/liberty/$(notdir $(lib)),$(lib))) \
  $(if $(filter iecc,$(1)),$(call results,check_cache)/check_cache_$(2).lib)
VIEWS_MENDED = $(sort $(foreach corner,$(VIEWS_CORNERS),$(call views_mended,$(corner))))

$(VIEWS_WORK)/liberty/%.lib: $(MEASURE_NLDM)/%.lib
	@mkdir -p $(dir $@)
	@perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
	@if cmp -s $< $@; then echo "FAIL views: no clock gate arc to mend in $(notdir $<)"; exit 1; fi

# Supplies whose drop maps sign-off writes at each level
VIEWS_SUPPLIES_iecc ?= VDD VDD_SW VSS
VIEWS_SUPPLIES_check_cache ?= VDD_SW VSS
VIEWS_SIGNOFF_iecc ?= $(BUILD_DIR)/signoff/iecc
VIEWS_SIGNOFF_check_cache ?= $(BUILD_DIR)/signoff/check_cache

VIEWS_SESSIONS = $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(call views_modes,$(level)), \
  $(foreach corner,$(VIEWS_CORNERS),$(level).$(mode).$(corner))))
views_part = $(word $(1),$(subst ., ,$*))
views_sdc = $(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).sdc
views_stem = $(VIEWS_WORK)/$(call views_part,1)/$(subst .,_,$*)

.PHONY: views-files views-upf views-drop views-sdc views-fault

# Copy the layout, abstract, timing models, netlist and parasitics of each level
views-files:
	@for level in $(VIEWS_LEVELS); do \
	  results=$(BUILD_DIR)/$$level/results/asap7/$$level/base; \
	  mkdir -p $(VIEWS_DIR)/$$level; \
	  cp $$results/6_final.gds $(VIEWS_DIR)/$$level/$$level.gds || exit 1; \
	  cp $$results/$$level.lef $(VIEWS_DIR)/$$level/$$level.lef || exit 1; \
	  for corner in $(VIEWS_CORNERS); do cp $$results/$${level}_$$corner.lib $(VIEWS_DIR)/$$level/ || exit 1; done; \
	  cp $$results/6_final.v $(VIEWS_DIR)/$$level/$$level.v || exit 1; \
	  cp $$results/6_final.spef $(VIEWS_DIR)/$$level/$$level.spef || exit 1; \
	  echo "[views] $$level: layout, abstract, Liberty, netlist and parasitics"; \
	done

# Copy the power intent
views-upf:
	@mkdir -p $(VIEWS_DIR)/upf
	@cp $(PROJECT_ROOT)/upf/*.upf $(VIEWS_DIR)/upf/
	@echo "[views] power intent: $(notdir $(wildcard $(PROJECT_ROOT)/upf/*.upf))"

# Copy sign-off's drop map of each supply, from a run on the layout that the views carry
views-drop: $(addprefix views-drop-,$(VIEWS_LEVELS))

views-drop-%:
	@report=$(VIEWS_SIGNOFF_$*)/report.json; \
	if [ ! -f $$report ]; then echo "FAIL views: no sign-off run of $* in $(VIEWS_SIGNOFF_$*); run make signoff-$*"; exit 1; fi; \
	digest=$$(sha256sum $(VIEWS_DATABASE_$*) | cut -d' ' -f1); \
	if ! grep -q "\"$$digest\"" $$report; then \
	  echo "FAIL views: the sign-off run in $(VIEWS_SIGNOFF_$*) did not read $(VIEWS_DATABASE_$*)"; exit 1; fi; \
	mkdir -p $(VIEWS_DIR)/$*/drop; \
	for net in $(VIEWS_SUPPLIES_$*); do \
	  map=$(VIEWS_SIGNOFF_$*)/ir/$$net.voltage.csv; \
	  if [ ! -s $$map ]; then echo "FAIL views: sign-off wrote no drop map of $$net at $*"; exit 1; fi; \
	  cp $$map $(VIEWS_DIR)/$*/drop/$$net.voltage.csv; \
	done; \
	echo "[views] $*: drop maps of $(VIEWS_SUPPLIES_$*)"

# Write every mode's constraints at every corner, and check each file alone against the session that wrote it
views-sdc:
	@failed=""; \
	for session in $(VIEWS_SESSIONS); do \
	  $(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) views-sdc-$$session || failed="$$failed $$session"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL views_sdc:$$failed"; exit 1; fi; \
	echo "PASS views_sdc: $(strip $(VIEWS_SESSIONS))"

views-sdc-%: $(VIEWS_MENDED)
	@mkdir -p $(VIEWS_DIR)/$(call views_part,1) $(VIEWS_WORK)/$(call views_part,1); \
	echo "[views] $(subst ., ,$*): write the constraints"; \
	LEVEL=$(call views_part,1) MODE=$(call views_part,2) CORNER=$(call views_part,3) \
	  DATABASE=$(VIEWS_DATABASE_$(call views_part,1)) SPEF=$(VIEWS_SPEF_$(call views_part,1)) \
	  CORNER_LIBS='$(strip $(call views_libs,$(call views_part,1),$(call views_part,3)))' \
	  MODE_SDCS='$(call views_mode_sdcs,$(call views_part,1),$(call views_part,2))' PROJECT_ROOT=$(PROJECT_ROOT) \
	  WRITTEN_SDC=$(call views_sdc,$(call views_part,1),$(call views_part,2),$(call views_part,3)) \
	  FIGURES=$(views_stem).figures \
	  $(MEASURE_OPENROAD) -no_init -no_splash -threads 1 -exit $(VIEWS_SCRIPTS)/write_sdc.tcl \
	  > $(views_stem).write.log 2>&1; status=$$?; \
	grep -E '^(Constraints|No parasitics|Original|Wrote|Preset|FAIL)' $(views_stem).write.log; \
	if [ $$status -ne 0 ]; then echo "FAIL views_sdc: $* stopped with exit $$status; see $(views_stem).write.log"; exit 1; fi; \
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) views-check-$*

# Read a written file in a fresh session of its own: Liberty, netlist, parasitics and that file alone
views-check-%: $(VIEWS_MENDED)
	@echo "[views] $(subst ., ,$*): check the written constraints alone"; \
	LEVEL=$(call views_part,1) MODE=$(call views_part,2) CORNER=$(call views_part,3) \
	  TOP_MODULE=$(call views_part,1) NETLIST=$(VIEWS_NETLIST_$(call views_part,1)) \
	  SPEF=$(VIEWS_SPEF_$(call views_part,1)) \
	  CORNER_LIBS='$(strip $(call views_libs,$(call views_part,1),$(call views_part,3)))' \
	  WRITTEN_SDC=$(or $(VIEWS_CHECKED_SDC),$(call views_sdc,$(call views_part,1),$(call views_part,2),$(call views_part,3))) \
	  FIGURES=$(views_stem).figures UNANNOTATED_LIMIT=$(MEASURE_UNANNOTATED_LIMIT) \
	  $(MEASURE_STA) -no_init -no_splash -exit $(VIEWS_SCRIPTS)/check_sdc.tcl > $(views_stem).check.log 2>&1; status=$$?; \
	grep -E '^(Check|No parasitics|Drivers|Loaded|Original|Written|RESULT|FAIL|  (worst|total|port)_)' $(views_stem).check.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(views_stem).check.log; then \
	  echo "FAIL views_sdc: $* stopped with exit $$status; see $(views_stem).check.log"; fi; \
	exit $$status

# Show that the check fails on a bad input. Each case passes only when the check exits non-zero with the expected
# message.
VIEWS_FAULT_SESSION ?= check_cache.func_on.slow
VIEWS_FAULTS = $(VIEWS_WORK)/faults
views_fault_sdc = $(call views_sdc,$(word 1,$(subst ., ,$(VIEWS_FAULT_SESSION))),$(word 2,$(subst ., ,$(VIEWS_FAULT_SESSION))),$(word 3,$(subst ., ,$(VIEWS_FAULT_SESSION))))

define views_expect_failure
	@echo "[views] fault $(1): $(strip $(2))"; \
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) views-check-$(VIEWS_FAULT_SESSION) VIEWS_CHECKED_SDC=$(strip $(3)) \
	  > $(VIEWS_FAULTS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(RESULT|FAIL|  (worst|total|port)_)' $(VIEWS_FAULTS)/$(1).log | head -n 4; \
	if [ $$status -eq 0 ]; then echo "[views] fault $(1): not detected"; exit 1; fi; \
	if ! grep -q -- '$(4)' $(VIEWS_FAULTS)/$(1).log; then \
	  echo "[views] fault $(1): failed, but without '$(4)'; see $(VIEWS_FAULTS)/$(1).log"; exit 1; fi; \
	echo "[views] fault $(1): detected"
endef

views-fault:
	@mkdir -p $(VIEWS_FAULTS)
	@sed '0,/^set_input_delay /{/^set_input_delay /d}' $(views_fault_sdc) > $(VIEWS_FAULTS)/one_input_delay_less.sdc
	@if cmp -s $(views_fault_sdc) $(VIEWS_FAULTS)/one_input_delay_less.sdc; then \
	  echo "[views] fault: $(views_fault_sdc) has no set_input_delay to remove"; exit 1; fi
	$(call views_expect_failure,input-delay,the written file with its first set_input_delay line removed, \
	  $(VIEWS_FAULTS)/one_input_delay_less.sdc,figures differ)
	$(call views_expect_failure,source,the project's own constraints in place of the written file, \
	  $(PROJECT_ROOT)/constraints/$(word 1,$(subst ., ,$(VIEWS_FAULT_SESSION)))_$(word 2,$(subst ., ,$(VIEWS_FAULT_SESSION))).sdc,uses source)
