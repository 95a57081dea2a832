source flow/rgr_top/config.tcl

load_corner_stage route
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*}
set_routing_layers -signal M2-M7 -clock M4-M7
route_on_layers [crossing_nets] $crossing_layers
set reports $build_dir/eco/reports
file mkdir $reports $build_dir/eco

# PARASITICS
# The sign-off's extraction of the routed database where ECO_SPEF_DIR names it, else our own.
# Extraction refuses a layout whose wires still touch, and repairs on guessed wires would only
# add to the router's faults, so the routed database then passes unchanged.
set extracted 1
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} elseif {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: no extraction of the routed database ($message), so no edits"
  set extracted 0
} else {
  write_spef $build_dir/eco/routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco/routed.spef
  }
}

set rerouted 0
if {$extracted} {
  write_top_reports $reports/routed

  # EDITS
  # Fill comes out first so that new cells find room.
  remove_fillers
  set before [cell_places $block]

  # No design repair here: on extracted wires it buffers about 120 nets again, puts the buffers
  # into the crowded pin channels and leaves the router 46 faults. Slew and load were repaired on
  # the global routes.
  global_route -start_incremental
  free_columns

  # PORT BUFFERS
  # Repair on the global routes took out six input ports' buffers (top-signoff-2), so each data
  # input that meets logic directly gets one back, and the repairs below keep every buffer.
  set clock_ports [get_ports {clk rclk}]
  foreach port [get_ports -filter "direction == input"] {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    set net [get_nets -of_objects $port]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name port_buffer -net_name port_net
  }

  # Sign-off's own extraction read the top's setup 1.4 ps worse than this stage's (top-signoff-2),
  # so setup is repaired to 10 ps.
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
  free_columns
  set fast_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
  set_dont_use $fast_buffers
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 0 -skip_buffer_removal
  unset_dont_use $fast_buffers
  set_dont_use $delay_cells
  follow_columns
  detailed_placement
  set rerouted [unroute_changed $block $before]
  puts "eco: $rerouted nets routed again"
  global_route -end_incremental
}

# DETAILED ROUTE AND FILL
if {$extracted} {
  set violations [route_in_passes M7 $reports/drc.rpt 2]
  fill_rows {L R SL}
} else {
  # The routed stage's count stands, with its report.
  file copy -force $build_dir/route/reports/drc.rpt $reports/drc.rpt
  set violations [lindex [read [open $build_dir/route/reports/route.txt]] end]
}
check_placement

save_stage eco

set summary [open $reports/route.txt w]
puts $summary "router violations $violations"
puts $summary "nets routed again $rerouted"
close $summary
if {![catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  write_spef $build_dir/eco/rgr_top.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco/rgr_top.spef
  }
  write_top_reports $reports
}
