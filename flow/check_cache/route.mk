# Check-line cache clock tree, routing and finishing

# Clock tree: memories join the register tree after it is built
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_pins.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Repair hold to 5 ps beyond the sign-off uncertainty. The memories' 50 ps hold time on every input makes each ps
# of margin cost about 600 buffers here.
export HOLD_SLACK_MARGIN = 5

# Reach routing with setup and slew to spare. Extracted routes read setup 12.6 ps and 25.0 ps worse than the global
# routes that the repair had met (the fourth and fifth routings), and a repair on the routes themselves routes the
# partition again and moves the paths it did not repair. The margins hold for every repair from placement on.
export SETUP_SLACK_MARGIN = 35
export SLEW_MARGIN = 15

# The memories have no layout of their own
export GDS_ALLOW_EMPTY = fake.*
