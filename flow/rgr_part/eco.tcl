source flow/rgr_part/config.tcl

read_corner_libs
load_stage route
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
bar_cells
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# PARASITICS
# The sign-off's extraction of the routed database where ECO_SPEF_DIR names
# it, else our own.
file mkdir $build_dir/final
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/final/routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final/routed.spef
  }
}
write_reports final routed

# EDITS
# Fill comes out first so that new cells find room.
remove_fillers
set before [cell_places $block]

# Hold cells placed on estimates give the lane data registers more hold than
# extraction shows they need, out of setup. The last round keeps 1 ps of hold
# in hand, and lets setup repair take back the rest.
global_route -start_incremental
repair_design
set hold_margin 1
repair_timing -setup -setup_margin 0
repair_hold
detailed_placement
set rerouted [unroute_changed $block $before]
puts "eco: $rerouted nets routed again"
global_route -end_incremental

# DETAILED ROUTE AND FILL
set reports $build_dir/final/reports
file mkdir $reports
set violations [route_in_passes M6 $reports/drc.rpt 4]
fill_rows $vts
check_placement

save_stage final
write_netlist final

set summary [open $reports/route.txt w]
puts $summary "router violations $violations"
puts $summary "nets routed again $rerouted"
close $summary
if {$violations == 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/final/$design.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final/$design.spef
  }
  write_reports final
}
