source flow/rgr_top/config.tcl

# One corner a session, or the faster views take the slow clock to output.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set corner_part_lib [file join [file dirname $part_lib] rgr_part_$corner.lib]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $bank_lef
read_lef $part_lef
foreach lib $slow_libs { read_liberty [string map [list _SS_ _${kit_corner}_] $lib] }
read_liberty $corner_part_lib
set stage [setting VIEW_STAGE final]
read_db $build_dir/$stage/rgr_top.odb

# The chip's own cells drive the block's inputs; a driving cell here would be counted into every
# arc of the view, and once more in the chip.
set views $build_dir/views
file mkdir $views
set sdc_out [open $views/rgr_top_$corner.sdc w]
foreach file {constraints/rgr_top.func.sdc constraints/rgr_top.common.sdc} {
  set sdc_in [open $file]
  while {[gets $sdc_in line] >= 0} {
    if {[string match set_driving_cell* $line]} continue
    if {[string match "source constraints/rgr_top.common.sdc" $line]} continue
    puts $sdc_out $line
  }
  close $sdc_in
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $views/rgr_top_$corner.sdc

source $platform/setRC.tcl
read_spef $build_dir/$stage/rgr_top.spef
write_timing_model -library_name rgr_top_$corner $views/rgr_top_$corner.lib
