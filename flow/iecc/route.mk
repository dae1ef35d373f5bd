# Top level clock tree, routing and finishing

# Clock tree: register files join the register tree after it is built
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_pins.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Give M8 and M9 their resistance again before the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/setup.tcl

# Merge the partition's layout; the register files have none
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
