set clk_period 833.3
set rclk_period 4000.0
set scan_share 0.1
set resets_bypassed 0
set shifting 0

# TEST INPUTS
# Scan is idle in operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CLAMPS
# Every partition output reaches the top through a kit AND gate of rgr_clamp, whose second input
# is the open signal. The partitions are off in this mode, so that input is held at 0.
set clamp_gates [get_cells -hierarchical -filter "ref_name =~ AND2x2_ASAP7_75t_*" *u_and]
set_case_analysis 0 [get_pins -of_objects $clamp_gates -filter "lib_pin_name == B"]

source constraints/rgr_top.common.sdc
