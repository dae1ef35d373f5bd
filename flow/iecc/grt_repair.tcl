# Top level repair on global routes, before detailed routing

# The repair after the tree works on placement parasitics. With global routes the flow's setup fell from -77 to
# -189 ps, mostly at small cells that drive long wires (an INVx1 with 25 fF and a 364 ps slew, an OR4x1 with
# 39 fF), so slew and setup are repaired again here, with the hold cells allowed and both bounded.
unset_dont_use [get_lib_cells HB*]
set_propagated_clock [all_clocks]

# Draw the supply straps over the partition again before the router sees them. M8 and M9 carry no signals and M7
# keeps the floorplan's straps, so the nets' global routes stand.
source $::env(PROJECT_ROOT)/flow/iecc/grid_repair.tcl

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# Clock the bank read registers about 50 ps later with two buffers after their clock gate. The gate hangs on a
# branch that reaches them some 75 ps before the mean arrival that the dp_rd ports' budget counts from: on the sixth
# routing's global routes their 12 paths from dp_rd_tag were the worst left after setup repair (-29.8 ps), while
# their own outputs, into the partition, have over 300 ps to spare. Hold repair below takes up what this costs.
set block [ord::get_db_block]
set gate [$block findInst u_check_sequencer.bank_gate.gate]
if {$gate eq "NULL"} {
  error "grt_repair: no clock gate u_check_sequencer.bank_gate.gate"
}
set location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}]
# The buffer's placement asks the legalizer, which stops on a division by zero (signal 8 in
# dpl::Opendp::pointOffMacro) until it has run once in the session; the tree left every cell legal.
detailed_placement -max_displacement {100 60}
foreach step {1 2} {
  set clock_net [[$gate findITerm GCLK] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$clock_net getName] -location $location \
    -buffer_name bank_clock_delay_$step
}
puts "Repair: bank read registers' clock passes two delay buffers"
estimate_parasitics -global_routing
report_worst_slack -max

repair_design_helper
repair_timing_helper -setup -max_iterations 600

# Hold misses on nets that also feed other loads: on the seventh routing's global routes the resizer added no hold
# cell at all (RSZ-0064, 537 endpoints within the margin, worst -46.1 ps from the dp_rd_tag ports into the bank read
# registers, whose nets also carry the worst setup paths, -14 ps). Each failing endpoint first gets a buffer of its
# own, whose net the hold repair can then pad. In a trial on the sixth routing's global routes hold then ended at
# +4.75 ps with 464 cells, and setup read -62.0 ps after the incremental global route, behind a 150 ps stage on
# the net from the dp_rd_tag[5] input buffer; that stage has not been explained yet.
# The tree stage marks the divided clock's source nets dont_touch (flow/iecc/clock.tcl), so that no repair delays
# the axi_clk source, and insert_buffer stops on such a net (RSZ-3006 on _000151_, the divider flop's output, in the
# eighth routing). A hold endpoint there gets its own buffer all the same: the mark is lifted for that one split,
# which leaves the clock's own branch as it was, and set again after it.
set shared [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [$path_end pin]
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction==input"]] > 1} {
    dict lappend shared [get_full_name $net] [get_full_name $pin]
  }
}
set count 0
dict for {net pins} $shared {
  set untouchable [[sta::sta_to_db_net [get_nets $net]] isDoNotTouch]
  if {$untouchable} {
    puts "Repair: hold endpoints [join $pins {, }] on the dont_touch net $net get a buffer of their own"
    unset_dont_touch [get_nets $net]
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pins -buffer_name hold_isolate_$count
  if {$untouchable} {
    set_dont_touch [get_nets $net]
  }
  incr count
}
puts "Repair: [dict size $shared] nets split for [llength [concat {*}[dict values $shared]]] hold endpoints"
estimate_parasitics -global_routing
report_worst_slack -min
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
