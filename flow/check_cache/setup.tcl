# Check-line cache session setup

# Read the platform's layer resistance and capacitance
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, which the tree uses, not at the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Connect the supply pins of cells added since the grid was built, which ORFS leaves open until its final report
global_connect
