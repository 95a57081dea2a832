# DESIGN
set design rgr_part
set build_dir build/$design
if {[info exists ::env(PART_BUILD)]} {
  set build_dir $::env(PART_BUILD)
}
set netlist $build_dir/synth/$design.v
set sdc_func constraints/$design.func.sdc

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

proc read_libs {corner} {
  global platform vts vt_names corner_names macro_names
  set kit_corner [dict get $corner_names $corner]
  foreach vt $vts {
    set name [dict get $vt_names $vt]
    foreach group {SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $name $kit_corner]
    }
  }
  # The register files have a typical view only; the SDC derates it by 10%.
  foreach macro $macro_names {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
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
