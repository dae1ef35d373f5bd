# Check-line cache timing after the clock tree

# Hang the memories on the register tree
hang_memory_clocks BUFx12f_ASAP7_75t_L clk slow

# Budget the ports against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair with the hold buffer cells allowed, which the platform bars with its other xp cells. Every memory input
# needs 50 ps of hold, and every input port about the skew of its registers past the mean arrival, so plain
# buffers alone did not fit beside the memories.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper -max_buffer_percent 100
detailed_placement
check_placement -verbose

# Connect the supply pins of the new cells
global_connect
