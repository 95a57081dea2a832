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
create_power_domain PD_PART -elements {u_part0 u_part1 u_part2 u_part3}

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
# partition's north row is closed by iso_en[2p] and its south row by
# iso_en[2p+1]; scan_mode opens both.
set_isolation ISO_PART -domain PD_PART -applies_to outputs \
  -isolation_supply_set SS_TOP -clamp_value 0 -location parent
use_interface_cell ISO_PART_CELLS -strategy ISO_PART -domain PD_PART \
  -lib_cells {AND2x2_ASAP7_75t_R}
set_isolation_control ISO_PART -domain PD_PART -isolation_signal {iso_en} \
  -isolation_sense high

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
