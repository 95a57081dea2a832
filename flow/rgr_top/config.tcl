# PATHS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting TOP_BUILD build/rgr_top]
set netlist [setting TOP_NETLIST build/rgr_top/synth/rgr_top.v]
set part_lef [setting PART_LEF build/rgr_part/views/rgr_part.lef]
set part_lib [setting PART_SLOW_LIB build/rgr_part/views/rgr_part_slow.lib]

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set bank_lef $platform/lef/fakeram_256x128.lef

# Slow corner. RVT comes first, so the flops and the tree stay RVT unless repair picks otherwise.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x128.lib

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set_thread_count [setting THREADS 6]

# LOADING
proc load_libraries {} {
  global tech_lef cell_lefs bank_lef part_lef slow_libs part_lib
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $bank_lef
  read_lef $part_lef
  foreach lib $slow_libs { read_liberty $lib }
  if {[file exists $part_lib]} {
    read_liberty $part_lib
  } else {
    puts "Note: no timing view of rgr_part yet, so paths into and out of the partitions are not timed"
  }
}

proc load_stage {name} {
  global build_dir platform
  load_libraries
  read_db $build_dir/$name/rgr_top.odb
  read_sdc constraints/rgr_top.func.sdc
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  file mkdir $build_dir/$name
  write_db $build_dir/$name/rgr_top.odb
  write_def $build_dir/$name/rgr_top.def
}

# COLUMN REGIONS
# Under the partitions each column is the placement region of its group and local slot, from the
# middle of one channel between partitions to the next. The legalizer keeps every cell in its own
# region, so before each legalization every movable cell joins the region that it stands in.
proc follow_columns {} {
  set block [ord::get_db_block]
  set parts [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgr_part"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]
  }]]
  set top [lindex $parts 0 2]
  set edges [list [[$block getDieArea] xMin]]
  foreach left [lrange $parts 0 end-1] right [lrange $parts 1 end] {
    lappend edges [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  }
  lappend edges [[$block getDieArea] xMax]

  set groups {}
  for {set column 0} {$column < [llength $parts]} {incr column} {
    set group [$block findGroup column$column]
    if {$group eq "NULL"} {
      set region [odb::dbRegion_create $block column$column]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region [lindex $edges $column] [[$block getDieArea] yMin] \
        [lindex $edges [expr {$column + 1}]] $top
      set group [odb::dbGroup_create $region column$column]
    }
    lappend groups $group
  }

  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    if {$y >= $top} {
      if {$group ne "NULL"} { $group removeInst $inst }
      continue
    }
    set column 0
    while {$column < [llength $groups] - 1 && $x >= [lindex $edges [expr {$column + 1}]]} { incr column }
    set target [lindex $groups $column]
    if {$group ne $target} {
      if {$group ne "NULL"} { $group removeInst $inst }
      $target addInst $inst
    }
  }
}
