source flow/rgr_top/config.tcl

load_stage scan
set block [ord::get_db_block]
set reports $build_dir/place/reports
file mkdir $reports

# CELLS
# Flip-flops stay SDFH, clock gates stay as instantiated, and the kit's smallest drives crowd pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The scan enable is freed from its case analysis, so that its net gets a buffer tree and the
# shift paths are timed.
unset_case_analysis [get_ports scan_en]

# CROSSING WIRES
route_on_layers [crossing_nets] $crossing_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# SCAN CHAINS
# The partitions' chains already run through their own ports. The top's flip-flops form chains
# 32 to 39 on clk and chain 40 on rclk.
set clk_chains {32 33 34 35 36 37 38 39}
set rclk_chain 40
set rclk_flops [lmap cell [all_registers -clock rclk -cells] { sta::sta_to_db_inst $cell }]
source flow/rgr_top/scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# REPAIR
# A fanout bound makes the first repair build trees for the clamp enables, each of which drives a
# row of up to 590 clamps. Later repairs otherwise strung their buffers in a chain.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup -repair_tns 100
follow_columns
detailed_placement
improve_placement

# Legalizing moves cells a little, so the worst paths are repaired once more.
estimate_parasitics -placement
free_columns
repair_timing -setup -repair_tns 100
follow_columns
detailed_placement -incremental
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
write_failing_paths $reports/failing.tsv

# Bank read path: group 0's banks through the read mux to partition 3's lane 0
set banks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" {g_group[0]*}] -filter "direction == output"]
report_checks -path_delay max -from $banks -to [get_pins {u_part3/lane_rsp_data[*]}] -unconstrained \
  -fields {slew cap fanout} -digits 1 > $reports/bank_read.txt

report_design_area > $reports/area.txt
write_routability $reports/congestion.rpt $reports/routability.txt

save_stage place
