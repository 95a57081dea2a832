# Both clocks run at 100 MHz while the chains shift.
set clk_period 10000.0
set rclk_period 10000.0
set scan_share 0.5
set resets_bypassed 1
set shifting 1

# TEST INPUTS
# Test mode opens the clamps, bypasses the reset synchronizers and holds the clock gates open.
set_case_analysis 1 [get_ports scan_mode]
# Every flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/rgr_top.common.sdc
