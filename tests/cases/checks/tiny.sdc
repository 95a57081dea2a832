create_clock -name clk -period 833 [get_ports clk]
create_clock -name rclk -period 4000 [get_ports rclk]
set_input_delay 300 -clock clk [get_ports {lp_valid* scan_en scan_mode rst_n}]
set_output_delay 300 -clock clk [get_ports {lp_rdata* req*_ready ret*_valid}]
