# Check-line cache, functional mode
#
# Port budgets, derived from the top level's cycle plan (ps after the mean clock arrival at the registers):
#   Lookups, fills, write-through words, pins, reset and invalidate are registered on both sides of the boundary,
#   so each side gets about half of the 1,078 ps left after uncertainty: 500 in, 500 out.
#   Return-path bank read, cycle 1: the top reads its slot table in cycle 0 and drives the bank address from a
#   flop across about 100 um, so bank_read_* are budgeted to arrive by 600, with room to spare. That leaves
#   478 ps here for the address mux and the bank's 55 ps setup (50 ps derated by 10%).
#   Return-path bank read, cycle 2: the bank word leaves at 240 ps (218 ps derated), then the word and half
#   selects; bank_check must leave by 528 ps, so its output delay is 550. The top spends that on the clamp,
#   the route past the keep-out to the east band and the register setup.

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Drive and load ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budget ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Lookups
set_input_delay {*}$core -max 500 [get_ports {lookup_valid lookup_write lookup_set[*] lookup_tag[*]}]
set_input_delay {*}$core -min 0 [get_ports {lookup_valid lookup_write lookup_set[*] lookup_tag[*]}]
set_output_delay {*}$core -max 500 [get_ports {lookup_block result_valid result_hit result_way}]
set_output_delay {*}$core -min 0 [get_ports {lookup_block result_valid result_hit result_way}]

# Victim pins
set_output_delay {*}$core -max 500 [get_ports {pin_query_valid pin_query_set[*]}]
set_output_delay {*}$core -min 0 [get_ports {pin_query_valid pin_query_set[*]}]
set_input_delay {*}$core -max 500 [get_ports {pin_query_ways[*]}]
set_input_delay {*}$core -min 0 [get_ports {pin_query_ways[*]}]

# Line fills
set_output_delay {*}$core -max 500 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]
set_input_delay {*}$core -max 500 [get_ports {fill_valid fill_beat fill_set[*] fill_tag[*] fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_beat fill_set[*] fill_tag[*] fill_data[*]}]

# Write-through words
set_output_delay {*}$core -max 500 [get_ports {update_ready update_written}]
set_output_delay {*}$core -min 0 [get_ports {update_ready update_written}]
set_input_delay {*}$core -max 500 [get_ports {update_valid update_set[*] update_way update_lane[*] update_word[*]}]
set_input_delay {*}$core -min 0 [get_ports {update_valid update_set[*] update_way update_lane[*] update_word[*]}]

# Return-path bank reads
set_input_delay {*}$core -max 600 [get_ports {bank_read_valid bank_read_lane[*] bank_read_row[*] bank_read_beat}]
set_input_delay {*}$core -min 0 [get_ports {bank_read_valid bank_read_lane[*] bank_read_row[*] bank_read_beat}]
set_output_delay {*}$core -max 550 [get_ports {bank_check[*]}]
set_output_delay {*}$core -min 0 [get_ports {bank_check[*]}]

# Control
set_input_delay {*}$core -max 500 [get_ports {reset invalidate}]
set_input_delay {*}$core -min 0 [get_ports {reset invalidate}]
set_output_delay {*}$core -max 500 [get_ports idle]
set_output_delay {*}$core -min 0 [get_ports idle]

# Scan data, budgeted as the other registered ports. The chains hold still in this mode, but their end flops keep
# a bound.
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
