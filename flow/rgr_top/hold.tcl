source flow/rgr_top/config.tcl

# FAST CORNER ALONE
# Hold is padded with the fast corner loaded alone, as the sign-off times it. The parasitics come
# before the constraints, so that the port budgets count from the register at the mean of the
# extracted clock arrivals. Read the other way round, the ECO stage took its reference register
# from unextracted latencies, 12.7 ps later at the fast corner than the extracted mean's, and
# scan_in[34] met hold there by 14.9 ps but missed it at sign-off by 1.3 ps (top-signoff-6).
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $bank_lef
read_lef $part_lef
foreach lib [concat $fast_libs [list $part_fast_lib]] { read_liberty $lib }
read_db $build_dir/eco/rgr_top.odb
read_spef $build_dir/eco/rgr_top.spef
set ::clock_tree_built 1
read_sdc constraints/rgr_top.func.sdc
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
route_on_layers [crossing_nets] $crossing_layers
set reports $build_dir/final/reports
file mkdir $reports

set summary [open $reports/summary.txt w]
puts $summary [format "fast before: hold wns %.1f tns %.1f, setup wns %.1f" \
  [worst_slack -min] [total_negative_slack -min] [worst_slack -max]]
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_fast_before.txt

# HOLD PADDING
# On the input ports' paths the sign-off's extraction read hold 3.0 to 3.5 ps below ours
# (scan_in[34] -1.3 ps there against +2.2 ps here, lp_wdata[245] +2.4 against +5.4), so every end
# under 8 ps is padded to 8 ps and no further. Only delay cells are added.
remove_fillers
set before [cell_places $block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG* BUF*}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
global_route -start_incremental
free_columns
repair_timing -hold -hold_margin 8 -hold_missed_only -skip_buffer_removal -skip_size_down
follow_columns
detailed_placement
set rerouted [unroute_changed $block $before]
puts "hold: $rerouted nets routed again"
global_route -end_incremental

# DETAILED ROUTE AND FILL
set violations [route_in_passes M7 $reports/drc.rpt 2]
fill_rows {L R SL}
check_placement

save_stage final
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $build_dir/final/rgr_top.v

set route [open $reports/route.txt w]
puts $route "router violations $violations"
puts $route "nets routed again $rerouted"
close $route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final/rgr_top.spef
read_spef $build_dir/final/rgr_top.spef
puts $summary [format "fast after: hold wns %.1f tns %.1f, setup wns %.1f" \
  [worst_slack -min] [total_negative_slack -min] [worst_slack -max]]
close $summary
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_fast.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/setup_fast.txt
