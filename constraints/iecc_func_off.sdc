# CUTWORK-IECC, functional mode with VDD_SW off

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# AXI4-Lite clock, divided by two from the core clock with rising edges aligned.
# It is defined on the divider's clock buffer, because the tree builder crashes on a clock on the register's output.
set divider_buffer [get_cells -hierarchical -filter "ref_name =~ BUFx4*" *divider*]
if {[llength $divider_buffer] != 1} {
  error "iecc constraints: expected one clock buffer in the divider, found [llength $divider_buffer]"
}
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins -of_objects $divider_buffer -filter "direction == output"]

# Clock uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The reorder buffer's register files have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Select the functional clocks at the tree roots and hold scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Close every clamp: with VDD_SW off the partition's outputs are unknown, and only the always-on logic is timed.
set clamp_cells [get_cells -hierarchical -filter "ref_name =~ AND2*" *clamp*]
if {![llength $clamp_cells]} {
  error "iecc constraints: no clamp cells found"
}
set_case_analysis 0 [get_pins -of_objects $clamp_cells -filter "lib_pin_name == B"]

# Drive and load ports: west and south edges adjacent, east edge farther away
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {fe_* s_axil_* pwr_* scan_*}]
set_load 8 [get_ports -filter "direction == output" {sch_* dp_*}]

# Budget ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Front-end requests and write data
set_input_delay {*}$core -max 440 [get_ports {fe_req_valid fe_req_write fe_req_addr[*] fe_req_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {fe_req_valid fe_req_write fe_req_addr[*] fe_req_id[*]}]
set_output_delay {*}$core -max 440 [get_ports fe_req_ready]
set_output_delay {*}$core -min 0 [get_ports fe_req_ready]
set_input_delay {*}$core -max 440 [get_ports {fe_wd_valid fe_wd_data[*] fe_wd_last}]
set_input_delay {*}$core -min 0 [get_ports {fe_wd_valid fe_wd_data[*] fe_wd_last}]
set_output_delay {*}$core -max 440 [get_ports fe_wd_ready]
set_output_delay {*}$core -min 0 [get_ports fe_wd_ready]

# Front-end read responses and status
set_output_delay {*}$core -max 440 [get_ports {fe_rsp_valid fe_rsp_id[*] fe_rsp_handle[*] fe_rsp_data[*] fe_rsp_resend}]
set_output_delay {*}$core -min 0 [get_ports {fe_rsp_valid fe_rsp_id[*] fe_rsp_handle[*] fe_rsp_data[*] fe_rsp_resend}]
set_input_delay {*}$core -max 440 [get_ports fe_rsp_ready]
set_input_delay {*}$core -min 0 [get_ports fe_rsp_ready]
set_output_delay {*}$core -max 440 [get_ports {fe_sts_valid fe_sts_handle[*] fe_sts_code[*]}]
set_output_delay {*}$core -min 0 [get_ports {fe_sts_valid fe_sts_handle[*] fe_sts_code[*]}]

# Front-end write responses
set_output_delay {*}$core -max 440 [get_ports {fe_wrsp_valid fe_wrsp_id[*] fe_wrsp_error}]
set_output_delay {*}$core -min 0 [get_ports {fe_wrsp_valid fe_wrsp_id[*] fe_wrsp_error}]
set_input_delay {*}$core -max 440 [get_ports fe_wrsp_ready]
set_input_delay {*}$core -min 0 [get_ports fe_wrsp_ready]

# Scheduler commands
set_output_delay {*}$core -max 500 [get_ports {sch_rd_valid sch_rd_addr[*] sch_rd_tag[*]}]
set_output_delay {*}$core -min 0 [get_ports {sch_rd_valid sch_rd_addr[*] sch_rd_tag[*]}]
set_output_delay {*}$core -max 500 [get_ports {sch_wr_valid sch_wr_addr[*] sch_wr_check sch_wr_word[*] sch_wr_lane[*]}]
set_output_delay {*}$core -min 0 [get_ports {sch_wr_valid sch_wr_addr[*] sch_wr_check sch_wr_word[*] sch_wr_lane[*]}]
set_input_delay {*}$core -max 500 [get_ports {sch_rd_ready sch_wr_ready}]
set_input_delay {*}$core -min 0 [get_ports {sch_rd_ready sch_wr_ready}]

# Data-path read returns and write data
set_input_delay {*}$core -max 500 [get_ports {dp_rd_valid dp_rd_tag[*] dp_rd_beat dp_rd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {dp_rd_valid dp_rd_tag[*] dp_rd_beat dp_rd_data[*]}]
set_output_delay {*}$core -max 500 [get_ports {dp_wd_valid dp_wd_data[*] dp_wd_last}]
set_output_delay {*}$core -min 0 [get_ports {dp_wd_valid dp_wd_data[*] dp_wd_last}]
set_input_delay {*}$core -max 500 [get_ports dp_wd_ready]
set_input_delay {*}$core -min 0 [get_ports dp_wd_ready]

# Registers on the AXI4-Lite clock
set_input_delay {*}$axi -max 1000 [get_ports -filter "direction == input && name != s_axil_aresetn" s_axil_*]
set_input_delay {*}$axi -min 0 [get_ports -filter "direction == input && name != s_axil_aresetn" s_axil_*]
set_output_delay {*}$axi -max 1000 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" s_axil_*]

# Switched-supply control
set_input_delay {*}$core -max 600 [get_ports {pwr_off_req pwr_on_good}]
set_input_delay {*}$core -min 0 [get_ports {pwr_off_req pwr_on_good}]
set_output_delay {*}$core -max 600 [get_ports pwr_off_ack]
set_output_delay {*}$core -min 0 [get_ports pwr_off_ack]

# Resets, asserted asynchronously and released through their synchronizers.
# OpenSTA times through a flop's asynchronous set and clear only with this variable set. Without it the bounds below
# end at the synchronizers, and the synchronized resets' trees to the registers and port gates go untimed.
set ::sta_preset_clear_arcs_enabled 1

# Each reset reaches every register and handshake gate within one period of the clock that captures it, so that no
# handshake completes at the second edge after its fall
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]
set_max_delay 2222 -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}] -to [get_clocks axi_clk]

# The resets have no hold relation to any clock. Their release reaches the registers from the synchronizers' clocked
# second stages, whose paths keep their hold checks.
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]

# Scan data, budgeted as the other registered ports. The chains hold still in this mode, but the stitched chains'
# first and last flops keep a bound.
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
