# Top level

export PLATFORM = asap7
export DESIGN_NAME = iecc
export DESIGN_NICKNAME = iecc
LEVEL_DIR = $(PROJECT_ROOT)/flow/iecc

# Sources and constraints; the partition comes in as its views, so its own source stays out
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/check_cache.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/iecc_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Reorder buffer memories and the hardened partition's views
BUILD_DIR ?= $(PROJECT_ROOT)/build
PARTITION_VIEWS = $(BUILD_DIR)/check_cache/results/asap7/check_cache/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_VIEWS)/check_cache.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_VIEWS)/check_cache_slow.lib

# Synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth_memories.tcl

# Timing corners for repair; the register files have one view, used at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PARTITION_VIEWS)/check_cache_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PARTITION_VIEWS)/check_cache_fast.lib

# Session setup, floorplan and grid. Scan chains are stitched after global placement, by location, and the setup
# runs again there, because the port buffers would otherwise keep open supply pins in the database that CI checks.
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/chains.tcl
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.5
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_TAPCELL_TCL = $(LEVEL_DIR)/taps.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = 2.16 2.16
export PWR_NETS_VOLTAGES = VDD 0.63 VDD_SW 0.63

# Signals up to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement. Timing-driven global placement aborts here in OpenSTA's required-time search (an out-of-bounds
# Delay vector, an open upstream bug), so the top is placed for wire length and repaired after it. At a density
# of 0.62 the cells packed around the reorder macros, and global routing overflowed there, while the east of the
# south half stayed half empty.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0

# Scan: both stages of the reset synchronizers stay off the chains, since ASAP7 has no scan flop with an
# asynchronous set or reset
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE ?= *reset_sync.first_stage *reset_sync.second_stage

# Clock tree and timing repair after it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl

# Connect the supply pins of the buffers that repair adds after placement
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LEVEL_DIR)/setup.tcl

# Selecting the clock by an input makes the metrics' report_checks -from run without end.
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing, kept apart so that their changes rerun only those stages
include $(LEVEL_DIR)/route.mk
