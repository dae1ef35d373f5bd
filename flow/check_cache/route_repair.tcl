# Check-line cache repair on the routed database, before fill

# Sourced in the fill step with the routed database loaded. It times the routes as extracted, and where slew,
# capacitance, setup or hold miss, it repairs them, legalizes only new and resized cells, and routes the partition
# again along the stored global routes.
source $::env(PROJECT_ROOT)/flow/check_cache/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/repair.tcl
unset_dont_use [get_lib_cells HB*]
set_propagated_clock [all_clocks]

read_routed_parasitics $::env(RESULTS_DIR)/5_2_route.odb 5_2_route_repair_before
if {![report_routed_timing Routed]} {
  puts "Routed: nothing to repair"
  return
}
set before [cell_records]

# Repair on the extracted parasitics, which stay on the nets that the repair leaves alone. Nets that the repair
# makes get placement estimates until they are routed (EST-0027), and the stored global routes stay for the rest.
# The fill step's session has dropped the flow's margins, so they are given here.
# Asking the router for its routes loads them from the database; without that the resizer found none for the nets
# it changed (RSZ-0074).
if {![grt::have_routes]} {
  error "route_repair: the routed database holds no global routes"
}
estimate_parasitics -placement
reread_routed_parasitics 5_2_route_repair_before
global_route -start_incremental
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design -slew_margin 10 -verbose
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
legalize_changed_cells $before
global_connect
global_route -end_incremental -allow_congestion
report_routed_timing Repaired

# Route every net again in detail along its global route. The router does not keep the wires it reads: routing
# only the changed nets broke 485 others. A new global route of the whole partition moved paths that the repair
# had not touched: its repair met setup by 9.6 ps and sign-off then read -11.8 ps.
set wires 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
}
puts "Repair: wires taken off $wires nets"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -droute_end_iter 64 -verbose 1
