source flow/rgr_part/config.tcl

load_stage $::env(VIEW_STAGE)

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
