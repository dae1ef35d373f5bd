# Top level clock tree, routing and finishing

# Clock tree: register files join the register tree after it is built
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_pins.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Repair hold to 5 ps beyond the sign-off uncertainty, as in the partition
export HOLD_SLACK_MARGIN = 5

# Repair setup on the worst tenth of the failing endpoints. The stock repair after global routing has no bound: the
# repair after the tree spent 25 minutes on 232 endpoints behind the cycle-0 slot read and the clock-gate enables,
# with WNS stuck at -74.9 ps. The flow's own repair on global routes runs instead, with a bound, at the start of
# detailed routing.
export TNS_END_PERCENT = 10
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/grt_repair.tcl

# Detailed routing in its first iteration only (-droute_end_iter counts from 0), with the router's violations written
# out. The first iteration of the top took 61 to 74 minutes on 14 threads and left about 46,000 violations, and the
# second went at half that speed (20% done after 26 minutes), so a full route does not fit one session with the
# fill, GDS and sign-off that follow it. This pass takes the top to GDS and sign-off with the violations that remain,
# and lists them. Antenna repair after detailed routing would route again, so it waits for a clean route;
# check_antennas still reports.
export DETAILED_ROUTE_ARGS = -droute_end_iter 0 -verbose 1 -drc_report_iter_step 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Give M8 and M9 their resistance again before the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/setup.tcl

# Merge the partition's layout; the register files have none
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
