# Units are ps and fF.

# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN SHIFT
# The flip-flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens the clock gates and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so their delays and their setup and hold checks
# carry a 10% derate. The timer lengthens a hold check by an early factor above 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester's side takes 40% of the slow shift clock at every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
# The banks and the group registers run in shift too, so the lane inputs keep
# the earliest arrivals of the functional constraints.
set_input_delay {*}$outside -min 210 [get_ports {lane_rsp_data[*]}]
set_input_delay {*}$outside -min 25 [get_ports {lane_rsp_valid[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
