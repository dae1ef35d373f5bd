# CUTWORK-IECC power intent
upf_version 2.1

set_design_top iecc

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set ss_always_on -function {power VDD} -function {ground VSS}
create_supply_set ss_switched -function {power VDD_SW} -function {ground VSS}

# power domains
create_power_domain PD_TOP -include_scope -supply {primary ss_always_on}
create_power_domain PD_CACHE -elements {u_check_cache} -supply {primary ss_switched}

# VDD_SW is switched on the board, so no switch cell is placed here
add_power_state PD_CACHE.primary \
  -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \
  -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}

add_power_state PD_TOP.primary \
  -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}}

# isolation of the partition outputs
# The clamps are AND gates instantiated in the RTL on the always-on side (u_cache_clamp*),
# so the strategy names them and asks for no inserted cells.
set_isolation iso_cache_outputs \
  -domain PD_CACHE \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal u_power_control/clamp_pass \
  -isolation_sense low \
  -location parent \
  -isolation_supply ss_always_on

use_interface_cell iso_cache_outputs_cells \
  -strategy iso_cache_outputs \
  -domain PD_CACHE \
  -lib_cells {AND2x2_ASAP7_75t_L}

# no retention: the cache returns empty after power-up
# both rails run at 0.7 V, so no level shifters are needed
