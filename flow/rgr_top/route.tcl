source flow/rgr_top/config.tcl

load_corner_stage cts
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set reports $build_dir/route/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
route_on_layers [crossing_nets] $crossing_layers

# GLOBAL ROUTE
# The M7 blockages of the power grid stage keep a third of the M7 tracks clear. The route stops
# here on any overflow.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
write_top_reports $reports/global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
free_columns
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
free_columns
set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
set_dont_use $fast_buffers
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3
unset_dont_use $fast_buffers
set_dont_use $delay_cells
follow_columns
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
write_top_reports $reports/repaired

# DETAILED ROUTE
set violations [route_in_passes M7 $reports/drc.rpt 2]

fill_rows {L R SL}
check_placement

save_stage route
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $build_dir/route/rgr_top.v

# Slack on extracted wires. Extraction refuses wires that touch, so with violations left the
# slack stays that of the global routes.
set summary [open $reports/route.txt w]
puts $summary "router violations $violations"
close $summary
if {$violations == 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/route/rgr_top.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route/rgr_top.spef
  }
  write_top_reports $reports
}
