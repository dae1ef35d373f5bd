# Top level repair on global routes, before detailed routing

# The repair after the tree works on placement parasitics. With global routes the flow's setup fell from -77 to
# -189 ps, mostly at small cells that drive long wires (an INVx1 with 25 fF and a 364 ps slew, an OR4x1 with
# 39 fF), so slew and setup are repaired again here, with the hold cells allowed and both bounded.
unset_dont_use [get_lib_cells HB*]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -max_iterations 600
repair_timing_helper -hold -max_buffer_percent 20

# Legalize with a wider search. 17 buffers that slew repair put on long wires found no site within the placer's
# default reach of 500 sites and 100 rows (DPL-0036), and the partition alone is 188 rows tall.
detailed_placement -max_displacement {100 60}
check_placement -verbose
global_connect
# Incremental routing may end with a little congestion, which detailed routing takes up. On the sixth routing's
# global routes it stopped instead on an edge whose usage had wrapped below zero (GRT-0228, usage 65535), also with
# the tree's non-default rules taken off, so the top is then routed globally again in full (4 minutes there).
if {[catch {global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt} message]} {
  if {![string match *GRT-0228* $message]} {
    error $message
  }
  puts "Repair: incremental global route stopped ($message), routing globally again"
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
