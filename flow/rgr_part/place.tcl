source flow/rgr_part/config.tcl

read_libs slow
load_stage scan
read_sdc $sdc_func
source $platform/setRC.tcl
bar_cells

# ROUTING LAYERS
# The partition routes up to M6, under the top's M7.
set_routing_layers -signal M2-M6 -clock M4-M6

# FIRST PLACEMENT AND SCAN CHAINS
# The target density is a little above the utilization that the core is sized for.
set density 0.70
global_placement -skip_io -density $density
file mkdir $build_dir/place
set scan_port_edge south
set scan_chain_file $build_dir/place/scan_chains.txt
source flow/common/scan_stitch.tcl

# PLACEMENT
global_placement -timing_driven -routability_driven -density $density
estimate_parasitics -placement

# PORT BUFFERS
# Every port meets a buffer alone, so that the top sees one known load and
# drive. The lane data buffers come out of the 60 ps from pin to register.
buffer_ports -inputs -outputs

# REPAIR
# scan_en is held by case analysis, under which its net would keep all its
# loads unbuffered: free it while the design is repaired. The setup margin is
# kept for the clock tree and the routes to come.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set reports $build_dir/place/reports
file delete -force $reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_design_area >> $reports/summary.txt
report_cell_usage -verbose > $reports/cells.txt
report_vt_mix $reports/vt.txt

save_stage place

# CONGESTION
# A global route after the database is saved, for the congestion report alone
tee -file $reports/congestion.txt [list global_route -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt]
