upf_version 2.1

# POWER DOMAINS

create_power_domain PD_AON -include_scope
create_power_domain PD_EST -elements {u_est}

# SUPPLIES
# VDD and VDD_EST are both 0.7 V. VDD_EST is switched off the die, so the
# block has no power switch. VSS is common to both domains.

create_supply_port VDD
create_supply_port VDD_EST
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_EST
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_EST -ports VDD_EST
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_EST -function {power VDD_EST} -function {ground VSS}

associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_EST -handle PD_EST.primary

# Every port of the block belongs to the always-on domain.
set_port_attributes -ports {clk_core clk_ring rst_core_n rst_ring_n tx0_in_iq tx0_in_stb
  tx1_in_iq tx1_in_stb tx0_out_iq tx0_out_stb tx1_out_iq tx1_out_stb lb_iq lb_stb lb_chain
  ring_in_data ring_in_valid ring_out_data ring_out_valid pwr_req pwr_ack scan_en test_mode
  scan_in scan_out} -driver_supply SS_AON -receiver_supply SS_AON

# ISOLATION
# The clamps are in the RTL: u_iso sits in PD_AON at the parent of u_est and
# holds every estimator output while iso_en is high (AND2 cells clamp to 0,
# the OR2 cell on idle clamps to 1). The strategies below describe those
# cells, so implementation must not insert others.

set_isolation iso_est_low -domain PD_EST -applies_to outputs \
  -elements {u_est/coef_lock u_est/coef_rd_chain u_est/coef_rd_index u_est/coef_wr_valid u_est/coef_wr_chain
    u_est/coef_wr_index u_est/coef_wr_data u_est/coef_swap u_est/coef_swap_chain u_est/events
    u_est/scan_out} \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal iso_en -isolation_sense high -location parent

set_isolation iso_est_high -domain PD_EST -applies_to outputs \
  -elements {u_est/idle} \
  -isolation_supply SS_AON -clamp_value 1 \
  -isolation_signal iso_en -isolation_sense high -location parent

use_interface_cell iso_est_low_cells -domain PD_EST -strategy iso_est_low \
  -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell iso_est_high_cells -domain PD_EST -strategy iso_est_high \
  -lib_cells {OR2x2_ASAP7_75t_R}

# Inputs of u_est come from always-on registers, so they need no isolation.
# Both supplies are 0.7 V, so there is no level shifter. There is no retention:
# the estimator restarts from reset.

# POWER STATES

add_power_state SS_AON \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_EST \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_power_state PD_AON -state ON {-logic_expr {SS_AON == ON}}
add_power_state PD_EST \
  -state ON {-logic_expr {SS_EST == ON}} \
  -state OFF {-logic_expr {SS_EST == OFF}}
