# Top level timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_SOURCE)
load_design $source.odb $source.sdc
puts "ECO on $source"

# Repair setup and hold on placement parasitics, then legalize what moved
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/${source}_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/${source}_eco.sdc
