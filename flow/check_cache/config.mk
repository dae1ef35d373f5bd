# Check-line cache partition

export PLATFORM = asap7
export DESIGN_NAME = check_cache
export DESIGN_NICKNAME = check_cache
LEVEL_DIR = $(PROJECT_ROOT)/flow/check_cache

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/check_cache_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Memories
MACROS = fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Timing corners for repair, and the typical one for the partition's power view; the memories have one view,
# used at all of them
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Session setup, floorplan and grid. Scan chains are stitched after global placement, by location, and the setup
# runs again there, because the port buffers would otherwise keep open supply pins in the database that CI checks.
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/chains.tcl
export CORE_UTILIZATION = 40
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export PWR_NETS_VOLTAGES = VDD_SW 0.63

# Signals route on M2 to M6. With M5 as the top layer, M2 and M4 were the only horizontal layers, and both are
# blocked over the memories, so the buses from the south pins to the channels overflowed in global routing.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62

# Scan: the partition has no synchronizer, so every flop goes on a chain
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE ?=

# Clock tree and timing repair after it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl

# Connect the supply pins of the buffers that repair adds after placement
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LEVEL_DIR)/setup.tcl

# Skip the metrics reports, which cost about half a minute a stage
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing, kept apart so that their changes rerun only those stages
include $(LEVEL_DIR)/route.mk
