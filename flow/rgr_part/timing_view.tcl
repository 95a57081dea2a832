source flow/rgr_part/config.tcl

# One corner a session, or the faster views take the slow clock to output.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_libs $corner
load_stage $stage

# The top's own cells drive our inputs; a driving cell here would be counted
# into every arc of the view, and once more at the top.
set views $build_dir/views
file mkdir $views
set sdc_in [open $sdc_func]
set sdc_out [open $views/${design}_$corner.sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built [expr {$stage in {cts route final}}]
read_sdc $views/${design}_$corner.sdc

# Routed stages are timed on their extracted wires, earlier ones on estimates.
source $platform/setRC.tcl
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
