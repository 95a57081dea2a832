set clk_period 833.3
set rclk_period 4000.0
set scan_share 0.1
set resets_bypassed 0
set shifting 0

# TEST INPUTS
# Scan is idle in operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rgr_top.common.sdc
