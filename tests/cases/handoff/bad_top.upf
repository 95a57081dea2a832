# Power intent of rgr_top: the top on the always-on rail VDD, the four partitions on
# VDD_SW, which a switch outside the die turns off, and a common ground VSS.
upf_version 2.1
set_design_top rgr_top

# SUPPLY PORTS
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

# DOMAINS
create_power_domain PD_TOP -include_scope
create_power_domain PD_PART -elements {u_part0 u_part1 u_part2 u_part9}

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_PART -function {power VDD_SW} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_PART -handle PD_PART.primary

# The switch sits off the die, so the switched rail is a supply port and the
# block holds no power switch cell.

# ISOLATION
# The clamps are AND cells instantiated in the RTL (rgr_clamp) in PD_TOP. Each
# partition's outputs pass two rows of clamps, and each row closes on a register
# of its own that takes iso_en one clk cycle later: north_iso[p] for the ready
# and return outputs, south_iso[p] for the lane, status and scan outputs. The
# strategies hold with scan_mode at 0. scan_mode 1 opens every clamp whatever
# the registers hold, so VDD_SW must be on while it is 1.
set_isolation ISO_NORTH0 -domain PD_PART -applies_to outputs \
  -elements {u_part0/req_ready u_part0/ret_flit u_part0/ret_hdr u_part0/ret_valid u_part0/ret_up} \
  -isolation_supply_set SS_TOP -clamp_value 0 -location parent
set_isolation_control ISO_NORTH0 -domain PD_PART -isolation_signal {north_iso[0]} \
  -isolation_sense high

set_isolation ISO_NORTH1 -domain PD_PART -applies_to outputs \
  -elements {u_part1/req_ready u_part1/ret_flit u_part1/ret_hdr u_part1/ret_valid u_part1/ret_up} \
  -isolation_supply_set SS_TOP -clamp_value 0 -location parent
set_isolation_control ISO_NORTH1 -domain PD_PART -isolation_signal {north_iso[1]} \
  -isolation_sense high

set_isolation ISO_NORTH2 -domain PD_PART -applies_to outputs \
  -elements {u_part2/req_ready u_part2/ret_flit u_part2/ret_hdr u_part2/ret_valid u_part2/ret_up} \
  -isolation_supply_set SS_TOP -clamp_value 0 -location parent
set_isolation_control ISO_NORTH2 -domain PD_PART -isolation_signal {north_iso[2]} \
  -isolation_sense high

set_isolation ISO_NORTH3 -domain PD_PART -applies_to outputs \
  -elements {u_part3/req_ready u_part3/ret_flit u_part3/ret_hdr u_part3/ret_valid u_part3/ret_up} \
  -isolation_supply_set SS_TOP -clamp_value 0 -location parent
set_isolation_control ISO_NORTH3 -domain PD_PART -isolation_signal {north_iso[3]} \
  -isolation_sense high

set_isolation ISO_SOUTH0 -domain PD_PART -applies_to outputs \
  -elements {u_part0/lane_req_valid u_part0/lane_req_addr u_part0/idle u_part0/err u_part0/scan_out} \
  -isolation_supply_set SS_TOP -clamp_value 0 -location parent
set_isolation_control ISO_SOUTH0 -domain PD_PART -isolation_signal {south_iso[0]} \
  -isolation_sense high

set_isolation ISO_SOUTH1 -domain PD_PART -applies_to outputs \
  -elements {u_part1/lane_req_valid u_part1/lane_req_addr u_part1/idle u_part1/err u_part1/scan_out} \
  -isolation_supply_set SS_TOP -clamp_value 0 -location parent
set_isolation_control ISO_SOUTH1 -domain PD_PART -isolation_signal {south_iso[1]} \
  -isolation_sense high

set_isolation ISO_SOUTH2 -domain PD_PART -applies_to outputs \
  -elements {u_part2/lane_req_valid u_part2/lane_req_addr u_part2/idle u_part2/err u_part2/scan_out} \
  -isolation_supply_set SS_TOP -clamp_value 0 -location parent
set_isolation_control ISO_SOUTH2 -domain PD_PART -isolation_signal {south_iso[2]} \
  -isolation_sense high

set_isolation ISO_SOUTH3 -domain PD_PART -applies_to outputs \
  -elements {u_part3/lane_req_valid u_part3/lane_req_addr u_part3/idle u_part3/err u_part3/scan_out} \
  -isolation_supply_set SS_TOP -clamp_value 0 -location parent
set_isolation_control ISO_SOUTH3 -domain PD_PART -isolation_signal {south_iso[3]} \
  -isolation_sense high

use_interface_cell ISO_PART_CELLS -domain PD_PART \
  -strategy {ISO_NORTH0 ISO_NORTH1 ISO_NORTH2 ISO_NORTH3 ISO_SOUTH0 ISO_SOUTH1 ISO_SOUTH2 ISO_SOUTH3} \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Inputs of a switched-off partition need no isolation, and both rails have the
# same voltage, so there are no level shifters.
set_level_shifter NO_SHIFT -domain PD_PART -applies_to both -rule both -no_shift

# POWER STATES
add_power_state SS_TOP -state ON {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_PART -state ON {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_PART -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

add_power_state PD_TOP -state RUN {-logic_expr {SS_TOP == ON}}
add_power_state PD_PART -state RUN {-logic_expr {SS_PART == ON}}
add_power_state PD_PART -state OFF {-logic_expr {SS_PART == OFF}}
