# Expects clk_period, rclk_period, scan_share, resets_bypassed and shifting from the mode file

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name rclk -period $rclk_period [get_ports rclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The banks have a typical view only, so their delays carry twice the derate of the kit cells,
# and their setup and hold checks a 10% derate. The timer lengthens a hold check by an early
# factor above 1.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set clock_ports [get_ports {clk rclk}]
set data_inputs [get_ports -filter "direction == input" {req* ret* lp_* reg_* pwr_* rst_n rrst_n scan_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# NETWORK LINKS ON CLK
set clk_outside [at_mean_arrival clk]
set link_budget [expr {0.40 * $clk_period}]
set link_inputs [get_ports -filter "direction == input" {req* ret*}]
set link_outputs [get_ports -filter "direction == output" {req* ret*}]

set_input_delay {*}$clk_outside -max $link_budget $link_inputs
set_input_delay {*}$clk_outside -min 0 $link_inputs
set_output_delay {*}$clk_outside -max $link_budget $link_outputs
set_output_delay {*}$clk_outside -min 0 $link_outputs

# LOCAL PIPELINE ON CLK
set local_budget [expr {0.45 * $clk_period}]
set local_inputs [get_ports -filter "direction == input" lp_*]
set local_outputs [get_ports -filter "direction == output" lp_*]

set_input_delay {*}$clk_outside -max $local_budget $local_inputs
set_input_delay {*}$clk_outside -min 0 $local_inputs
set_output_delay {*}$clk_outside -max $local_budget $local_outputs
set_output_delay {*}$clk_outside -min 0 $local_outputs

# REGISTER PORT AND POWER HANDSHAKE ON RCLK
set rclk_outside [at_mean_arrival rclk]
set register_budget [expr {0.50 * $rclk_period}]
set register_inputs [get_ports -filter "direction == input" {reg_* pwr_*}]
set register_outputs [get_ports -filter "direction == output" {reg_* pwr_*}]

set_input_delay {*}$rclk_outside -max $register_budget $register_inputs
set_input_delay {*}$rclk_outside -min 0 $register_inputs
set_output_delay {*}$rclk_outside -max $register_budget $register_outputs
set_output_delay {*}$rclk_outside -min 0 $register_outputs

# SCAN PORTS
# Chains 0 to 39 shift on clk and chain 40 on rclk. The mode file gives the tester's share of the
# period in scan_share: half of it while shifting, a tenth in operation, where the chains are idle.
set clk_scan_inputs [get_ports -filter {full_name != scan_in[40]} scan_in*]
set clk_scan_outputs [get_ports -filter {full_name != scan_out[40]} scan_out*]
set rclk_scan_input [get_ports {scan_in[40]}]
set rclk_scan_output [get_ports {scan_out[40]}]

set_input_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max [expr {$scan_share * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$rclk_outside -max [expr {$scan_share * $rclk_period}] $rclk_scan_input
set_input_delay {*}$rclk_outside -min 0 $rclk_scan_input
set_output_delay {*}$rclk_outside -max [expr {$scan_share * $rclk_period}] $rclk_scan_output
set_output_delay {*}$rclk_outside -min 0 $rclk_scan_output

# In operation scan_en and scan_mode are 0, so nothing reads scan_in, and the tester samples no
# scan_out. Their setup is timed in shift mode alone, and hold in every mode.
if {!$shifting} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# RESETS
# Crossings and, in operation, the resets are bounded to one functional clk period.
set async_bound 833.3

if {$resets_bypassed} {
  # Test mode bypasses the reset synchronizers, which would join the two clocks through rst_n. The
  # tester holds both resets released while the chains shift, since every flop then takes its scan
  # input and a reset would only be applied between shifts.
  set_case_analysis 1 [get_ports {rst_n rrst_n}]
} else {
  set_input_delay {*}$clk_outside 0 [get_ports rst_n]
  set_input_delay {*}$rclk_outside 0 [get_ports rrst_n]

  # rst_n and rrst_n are asynchronous and enter through two-stage reset synchronizers, so their
  # first stage is bounded to one clk period and has no hold check.
  set_max_delay -ignore_clock_latency $async_bound -from [get_ports {rst_n rrst_n}]
  set_false_path -hold -from [get_ports {rst_n rrst_n}]
}

# CROSSINGS BETWEEN CLK AND RCLK
# The clocks are asynchronous. Every crossing goes through a synchronizer or carries data that a
# synchronized handshake holds still, so its path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk] -to [get_clocks rclk]
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks rclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
