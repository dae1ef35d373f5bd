# Top level timing after the clock tree

# Hang the memories on the register tree
hang_memory_clocks 1

# Budget the ports against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Allow hold buffers beyond the default fifth of the design, because every memory input needs 50 ps of hold
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose

# Connect the supply pins of the new cells
global_connect
