# Power intent of rgr_part: one domain on the supply that the top connects to VDD_SW.
upf_version 2.1
set_design_top rgr_part

create_supply_port VDD
create_supply_port VSS

create_power_domain PD_PART -include_scope

create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

create_supply_set SS_PART -function {power VDD} -function {ground VSS}
associate_supply_set SS_PART -handle PD_PART.primary

add_power_state SS_PART -state ON {-supply_expr {power == `{FULL_ON, 0.63} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_PART -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
