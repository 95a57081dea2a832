# DESIGN
set design rgr_part
set build_dir build/$design
if {[info exists ::env(PART_BUILD)]} {
  set build_dir $::env(PART_BUILD)
}
set netlist $build_dir/synth/$design.v
set sdc_func constraints/$design.func.sdc

source flow/common/layout.tcl

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_names {fakeregfile_128x64}

# Thresholds in the order of synthesis; the first gives flip-flops, taps and ties.
set vts {L R SL}
set first_vt [lindex $vts 0]
set vt_names {L LVT R RVT SL SLVT}
set corner_names {slow SS typical TT fast FF}

proc read_lefs {} {
  global platform tech_lef vts macro_names
  read_lef $tech_lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
  }
}

# With several corners defined, each corner's libraries go under its own name.
proc read_libs {corner {scene ""}} {
  global platform vts vt_names corner_names macro_names
  set kit_corner [dict get $corner_names $corner]
  set options {}
  if {$scene ne ""} {
    set options [list -corner $scene]
  }
  foreach vt $vts {
    set name [dict get $vt_names $vt]
    foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_[format $group $name $kit_corner]
    }
  }
  # The register files have a typical view only; the SDC derates it by 10%.
  foreach macro $macro_names {
    read_liberty {*}$options $platform/lib/NLDM/$macro.lib
  }
}

# Slow and fast corners in one session, for the repairs after the tree
proc read_corner_libs {} {
  define_corners slow fast
  read_libs slow slow
  read_libs fast fast
}

proc load_stage {stage} {
  global build_dir design
  read_db $build_dir/$stage/$design.odb
}

proc save_stage {stage} {
  global build_dir design
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def
}

# The netlist leaves out fill and taps. They have no timing view, so
# write_verilog -remove_cells can't name them, and their one-line instances
# are taken out of the written file instead.
proc write_netlist {stage} {
  global build_dir design
  set file $build_dir/$stage/$design.v
  write_verilog $file
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $file w]
  puts -nonewline $out [join [lsearch -all -inline -not -regexp $lines {^\s*(FILLER|TAPCELL)\w* \S+ \(\);$}] "\n"]
  close $out
}

# Small drive strengths crowd the pins, as in synthesis. After the scan swap
# every flip-flop is an SDFH of the first threshold.
proc bar_cells {} {
  global vts
  set barred {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}
  foreach vt [lrange $vts 1 end] {
    lappend barred SDFH*_ASAP7_75t_$vt
  }
  set_dont_use $barred
}

# HOLD REPAIR
# Hold buffers are the SLVT buffers and the two smaller SLVT delay cells, whose
# delay at most doubles from the fast corner to the slow one, derates
# included, so that a hold fix costs little setup. The larger delay cells more
# than double.
set hold_margin 5
proc repair_hold {} {
  global hold_margin
  set other_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_R}]
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_SL */HB2xp67_ASAP7_75t_SL}]
  set_dont_use $other_buffers
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_use $other_buffers
  set_dont_use $delay_cells
}

# LANE DATA INPUTS
# The bank read path leaves 60 ps from the lane data pins to their registers
# at the slow corner.
proc report_lane_inputs {file} {
  set worst 0.0
  set worst_port ""
  set count 0
  foreach path_end [find_timing_paths -from [get_ports {lane_rsp_data[*]}] -path_delay max -corner slow \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    incr count
    if {$delay > $worst} {
      set worst $delay
      set worst_port [get_full_name [get_property $path_end startpoint]]
    }
  }
  set out [open $file w]
  puts $out [format "lane data pin to register, slow corner: worst %.1f ps (%s) over %d pins, budget 60 ps" \
    $worst $worst_port $count]
  close $out
}

# REPORTS
# Slack at each corner, clock tree, area and the threshold mix of a stage
proc write_reports {stage {folder reports}} {
  global build_dir
  set reports $build_dir/$stage/$folder
  file mkdir $reports
  write_corner_slack $reports
  report_lane_inputs $reports/lane.txt
  report_clock_skew -digits 1 > $reports/clock.txt
  report_clock_latency -digits 1 >> $reports/clock.txt
  report_design_area >> $reports/summary.txt
  report_cell_usage -verbose > $reports/cells.txt
  report_vt_mix $reports/vt.txt
}
