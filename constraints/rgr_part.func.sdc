# Units are ps and fF.

# CLOCK
set period 833.3
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST MODE OFF
# The scan enable and test mode are 0 in operation. Test mode 0 also closes the
# reset bypass and the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Inputs are driven by the top's buffers; outputs see a clamp and a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request and return links. The top gives the network 40% of the period at its
# own ports, and its wire to our pins (15 ps) and the clamp on each of our
# outputs (20 ps) come out of our share.
set link [expr {0.40 * $period}]
set link_in [get_ports {req_flit[*] req_valid ret_credit_valid ret_credit_src[*]}]
set link_out [get_ports {req_ready ret_flit[*] ret_hdr[*] ret_valid ret_up}]
set_input_delay {*}$outside -max [expr {$link + 15}] $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max [expr {$link + 35}] $link_out
set_output_delay {*}$outside -min 0 $link_out

# Lane requests leave from registers for the top's lane FIFOs under the partition.
set lane_req [get_ports {lane_req_valid[*] lane_req_addr[*]}]
set_output_delay {*}$outside -max [expr {0.60 * $period}] $lane_req
set_output_delay {*}$outside -min 0 $lane_req

# Lane lines come from a register in the top's group, at the edge of the
# group's column. The maximum leaves the top its crossing wire and leaves us
# 128 ps for setup, uncertainty and 60 ps from pin to register.
set lane_rsp [get_ports {lane_rsp_valid[*] lane_rsp_data[*]}]
set_input_delay {*}$outside -max 705 $lane_rsp

# The top pads the crossing so that lane data arrives no earlier than 210 ps,
# and its hold check against our timing view holds it to that. A minimum of 0
# would have hold repair here put buffers between the pins and the lane
# registers, inside our 60 ps. The valid bit's minimum is the group
# register's clock to output alone: SDFHx1 at the fast corner, 27 ps less the
# 5% derate.
set_input_delay {*}$outside -min 210 [get_ports {lane_rsp_data[*]}]
set_input_delay {*}$outside -min 25 [get_ports {lane_rsp_valid[*]}]

# Power sequencer: drain and the reset come from its registers, idle and the
# error flags go back through the clamps to its registers and synchronizers.
set sequencer_in [get_ports {drain rst_n}]
set sequencer_out [get_ports {idle err[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $sequencer_in
set_input_delay {*}$outside -min 0 $sequencer_in
set_output_delay {*}$outside -max [expr {0.50 * $period}] $sequencer_out
set_output_delay {*}$outside -min 0 $sequencer_out

# Scan ports, timed in operation too so that no input is left open.
set scan_in [get_ports {scan_in[*] scan_en scan_mode}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max [expr {0.50 * $period}] $scan_out
set_output_delay {*}$outside -min 0 $scan_out
