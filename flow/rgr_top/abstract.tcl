source flow/rgr_top/config.tcl

load_stage [setting VIEW_STAGE final]

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/rgr_top.lef
