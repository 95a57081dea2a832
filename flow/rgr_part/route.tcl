source flow/rgr_part/config.tcl

read_corner_libs
load_stage cts
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
bar_cells
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# The route stops here on any overflow.
set reports $build_dir/route/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
write_reports route global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
write_reports route repaired

# DETAILED ROUTE
set violations [route_in_passes M6 $reports/drc.rpt 4]

fill_rows $vts
check_placement

save_stage route
write_netlist route

# Slack on extracted wires; the database is saved first, since extraction
# drops the router's patches. Extraction refuses wires that touch, so with
# violations left the slack stays that of the global routes.
set summary [open $reports/route.txt w]
puts $summary "router violations $violations"
close $summary
if {$violations == 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/route/$design.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route/$design.spef
  }
  write_reports route
}
