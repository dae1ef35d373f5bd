# Physical flow

FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT := $(abspath $(dir $(FLOW_MAKEFILE))..)
BUILD_DIR ?= $(PROJECT_ROOT)/build
RTL_DIR ?= $(PROJECT_ROOT)/rtl
NUM_CORES ?= 8

# Keep the platform's list and add DFFHQx4, which has no scan twin.
# The platform assigns this list itself, so it only holds on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_SETTINGS = NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) PROJECT_ROOT=$(PROJECT_ROOT) BUILD_DIR=$(BUILD_DIR) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)'

orfs = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) $(ORFS_SETTINGS)

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
stamp = $(BUILD_DIR)/$(1)/stamps/$(2)

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
LIBRARY_check_cache = floorplan scan
LIBRARY_iecc = floorplan scan bumps
level_files = $(PROJECT_ROOT)/flow/$(1)/config.mk $(PROJECT_ROOT)/flow/$(1)/setup.tcl \
  $(foreach name,$(LIBRARY_$(1)),$(PROJECT_ROOT)/flow/lib/$(name).tcl)
PARTITION_VIEWS = $(addprefix $(call results,check_cache)/,check_cache.lef check_cache_slow.lib check_cache_fast.lib)

# Run ORFS steps $(4) of level $(1) for stage $(2), unless the hash of the input files $(3) and the settings
# equals the stage's stamp and its database $(5) exists
define run_stage
	@set -e; mkdir -p $(BUILD_DIR)/$(1)/stamps; \
	hash=$$( { cat $(3); echo "$(ORFS_SETTINGS) $(6)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(call stamp,$(1),$(2)) ] && [ -f $(5) ] && [ "$$(cat $(call stamp,$(1),$(2)))" = "$$hash" ]; then \
	  echo "[flow] $(1) $(2): inputs unchanged, $(notdir $(5)) kept"; \
	else \
	  rm -f $(call stamp,$(1),$(2)); \
	  echo "[flow] $(1) $(2): running $(4)"; \
	  start=$$(date +%s); \
	  $(call orfs,$(1)) $(6) $(4); \
	  test -f $(5); \
	  echo "$$hash" > $(call stamp,$(1),$(2)); \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/$(1)/stamps/times.txt; \
	  echo "[flow] $(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

SYNTH_STEPS = do-yosys-canonicalize do-yosys do-1_synth
FLOORPLAN_STEPS = do-floorplan
GLOBAL_PLACE_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
DETAIL_PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: synth-check_cache floorplan-check_cache place-check_cache abstract-check_cache
.PHONY: synth-iecc floorplan-iecc global-place-iecc place-iecc
.PHONY: ci-flow

# Check-line cache partition
synth-check_cache:
	$(call run_stage,check_cache,synth,$(RTL_FILES) $(PROJECT_ROOT)/flow/check_cache/config.mk \
	  $(PROJECT_ROOT)/constraints/check_cache_flow.sdc,$(SYNTH_STEPS),$(call results,check_cache)/1_synth.odb)

floorplan-check_cache: synth-check_cache
	$(call run_stage,check_cache,floorplan,$(call stamp,check_cache,synth) $(call level_files,check_cache) \
	  $(PROJECT_ROOT)/flow/check_cache/floorplan.tcl $(PROJECT_ROOT)/flow/check_cache/pdn.tcl,$(FLOORPLAN_STEPS), \
	  $(call results,check_cache)/2_floorplan.odb)

place-check_cache: floorplan-check_cache
	$(call run_stage,check_cache,place,$(call stamp,check_cache,floorplan) $(call level_files,check_cache), \
	  $(GLOBAL_PLACE_STEPS) $(DETAIL_PLACE_STEPS),$(call results,check_cache)/3_place.odb)

# Write the views from the placed database with the input drivers taken out, because write_timing_model counts the
# clock port's driver into every arc. Each corner gets a session of its own, or the fast view takes the slow
# corner's clock-to-output.
abstract-check_cache: place-check_cache
	@cp $(call results,check_cache)/3_place.odb $(call results,check_cache)/3_9_view.odb
	@grep -v '^set_driving_cell' $(call results,check_cache)/3_place.sdc > $(call results,check_cache)/3_9_view.sdc
	$(call run_stage,check_cache,abstract_slow,$(call stamp,check_cache,place),do-generate_abstract, \
	  $(call results,check_cache)/check_cache_slow.lib,ABSTRACT_SOURCE=3_9_view CORNERS=slow)
	$(call run_stage,check_cache,abstract_fast,$(call stamp,check_cache,abstract_slow),do-generate_abstract, \
	  $(call results,check_cache)/check_cache_fast.lib,ABSTRACT_SOURCE=3_9_view CORNERS=fast)
	$(call run_stage,check_cache,abstract_typ,$(call stamp,check_cache,abstract_fast),do-generate_abstract, \
	  $(call results,check_cache)/check_cache_typ.lib,ABSTRACT_SOURCE=3_9_view CORNERS=typ)

# Top level
synth-iecc: abstract-check_cache
	$(call run_stage,iecc,synth,$(RTL_FILES) $(PROJECT_ROOT)/flow/iecc/config.mk $(PARTITION_VIEWS) \
	  $(PROJECT_ROOT)/constraints/iecc_flow.sdc,$(SYNTH_STEPS),$(call results,iecc)/1_synth.odb)

floorplan-iecc: synth-iecc
	$(call run_stage,iecc,floorplan,$(call stamp,iecc,synth) $(call level_files,iecc) \
	  $(PROJECT_ROOT)/flow/iecc/floorplan.tcl $(PROJECT_ROOT)/flow/iecc/taps.tcl $(PROJECT_ROOT)/flow/iecc/pdn.tcl,$(FLOORPLAN_STEPS), \
	  $(call results,iecc)/2_floorplan.odb)

global-place-iecc: floorplan-iecc
	$(call run_stage,iecc,global_place,$(call stamp,iecc,floorplan) $(call level_files,iecc), \
	  $(GLOBAL_PLACE_STEPS),$(call results,iecc)/3_3_place_gp.odb)

place-iecc: global-place-iecc
	$(call run_stage,iecc,place,$(call stamp,iecc,global_place) $(call level_files,iecc), \
	  $(DETAIL_PLACE_STEPS),$(call results,iecc)/3_place.odb)

# Repair setup and hold on the placed database, which the stock placement leaves to the clock-tree stage
repair-place-check_cache: place-check_cache
	$(call run_stage,check_cache,repair_place,$(call stamp,check_cache,place) $(call level_files,check_cache), \
	  do-3_6_place_repair_timing,$(call results,check_cache)/3_6_place_repair_timing.odb)

repair-place-iecc: place-iecc
	$(call run_stage,iecc,repair_place,$(call stamp,iecc,place) $(call level_files,iecc), \
	  do-3_6_place_repair_timing,$(call results,iecc)/3_6_place_repair_timing.odb)

# Timing summary of a stage, with a mode's constraints
TIMING_STAGE ?= 3_6_place_repair_timing
TIMING_MODE ?= func_on

timing-%:
	$(call flow_run,$*,scripts/report_timing.tcl,timing_$(TIMING_STAGE)_$(TIMING_MODE),$(call results,$*)/$(TIMING_STAGE).odb) \
	  CHECK_SDC=$(PROJECT_ROOT)/constraints/$*_$(TIMING_MODE).sdc

# Checks of the placed design against the floorplan, scan and constraint targets
flow_run = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) $(ORFS_SETTINGS) \
  RUN_SCRIPT=$(PROJECT_ROOT)/$(2) RUN_LOG_NAME_STEM=$(3) CHECK_DATABASE=$(4) run

CHECK_STAGE ?= 3_place
MODE_SDCS_check_cache = flow func_on scan_shift
MODE_SDCS_iecc = flow func_on func_off scan_shift

check-floorplan-%:
	$(call flow_run,$*,scripts/check_floorplan.tcl,check_floorplan,$(call results,$*)/$(CHECK_STAGE).odb)

check-constraints-%:
	@for mode in $(MODE_SDCS_$*); do \
	  $(call flow_run,$*,scripts/check_constraints.tcl,check_constraints_$$mode,$(call results,$*)/$(CHECK_STAGE).odb) \
	    CHECK_SDC=$(PROJECT_ROOT)/constraints/$*_$$mode.sdc || exit 1; \
	done

# Bump list for signoff's power sources, committed with its generator
bumps-iecc:
	$(call flow_run,iecc,scripts/bumps.tcl,bumps,$(call results,iecc)/2_floorplan.odb) \
	  BUMPS_FILE=$(PROJECT_ROOT)/flow/iecc/bumps.toml

# Timing ECO round on a database of a level
ECO_SOURCE ?= 3_place

eco-%:
	$(call flow_run,$*,flow/$*/eco.tcl,eco_$(ECO_SOURCE),$(call results,$*)/$(ECO_SOURCE).odb) ECO_SOURCE=$(ECO_SOURCE)

# Layout pictures
IMAGE_STAGE ?= 3_place

image-%:
	$(call flow_run,$*,scripts/save_layout_image.tcl,save_layout_image,$(call results,$*)/$(IMAGE_STAGE).odb)

# Continuous integration: the partition through placement and its views, the top through global placement
ci-flow: place-check_cache abstract-check_cache global-place-iecc
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) check-constraints-check_cache check-floorplan-check_cache
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) CHECK_STAGE=3_3_place_gp \
	  check-constraints-iecc check-floorplan-iecc
