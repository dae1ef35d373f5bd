# Top level repair on the routed database, before fill

# Sourced in the fill step with the routed database loaded. It times the routes as extracted, and where slew,
# capacitance, setup or hold miss, it repairs them, legalizes only new and resized cells, and routes the top again
# along the stored global routes, as the partition's repair does (flow/check_cache/route_repair.tcl). Every net is
# routed again, so this stage takes about as long as the route. The grid over the partition and the bank read
# registers' clock delay are drawn before detailed routing (grt_repair.tcl).
source $::env(PROJECT_ROOT)/flow/iecc/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/clock.tcl
source $::env(PROJECT_ROOT)/flow/lib/repair.tcl
unset_dont_use [get_lib_cells HB*]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

read_routed_parasitics $::env(RESULTS_DIR)/5_2_route.odb 5_2_route_repair_before
if {![report_routed_timing Routed]} {
  puts "Routed: nothing to repair"
  return
}
set before [cell_records]

# Repair on the extracted parasitics, which stay on the nets that the repair leaves alone. Nets that the repair
# makes get placement estimates until they are routed (EST-0027), and the stored global routes stay for the rest.
# The fill step's session has dropped the flow's margins, so they are given here: hold to 5 ps beyond the
# uncertainty, as in the tree's repair. Asking the router for its routes loads them from the database.
if {![grt::have_routes]} {
  error "route_repair: the routed database holds no global routes"
}
estimate_parasitics -placement
reread_routed_parasitics 5_2_route_repair_before
global_route -start_incremental

# Split clock nets whose registers still lie far apart after the repairs since the tree
split_wide_clock_nets 50.0 40.0 BUFx4_ASAP7_75t_L route_clock_split

repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 400 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose

legalize_changed_cells $before
global_connect
global_route -end_incremental -allow_congestion

# Route every net again in detail along its global route
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
}
puts "Repair: wires taken off $wires nets"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1
