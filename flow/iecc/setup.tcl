# Top level session setup

# Read the platform's layer resistance and capacitance
source $::env(PLATFORM_DIR)/setRC.tcl

# Give the power layers the extraction rules' resistance, which the platform leaves out.
# Only supplies use M8 and M9, so their capacitance is M7's.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01

# Estimate clock wires on M5, which the tree uses, not at the platform's average of 51 ohm/um
set_wire_rc -clock -layer M5

# Connect the supply pins of cells added since the grid was built, which ORFS leaves open until its final report
global_connect
