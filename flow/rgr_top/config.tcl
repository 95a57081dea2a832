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

source flow/common/layout.tcl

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

# Fast corner, for hold from the clock tree on
set fast_libs [lmap lib $slow_libs {
  string map {_SS_ _FF_} $lib
}]
set part_fast_lib [setting PART_FAST_LIB build/rgr_part/views/rgr_part_fast.lib]

set site asap7sc7p5t
# The partition is tapped with the LVT tap, and the merged layout's well check counts only the
# top's own tap master, so both levels use the same one.
set tap_cell TAPCELL_ASAP7_75t_L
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

# Slow and fast corners in one session, each library under its own corner
proc load_corner_libraries {} {
  global tech_lef cell_lefs bank_lef part_lef slow_libs fast_libs part_lib part_fast_lib
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $bank_lef
  read_lef $part_lef
  define_corners slow fast
  foreach lib [concat $slow_libs [list $part_lib]] { read_liberty -corner slow $lib }
  foreach lib [concat $fast_libs [list $part_fast_lib]] { read_liberty -corner fast $lib }
}

proc load_stage {name} {
  global build_dir platform
  load_libraries
  read_db $build_dir/$name/rgr_top.odb
  read_sdc constraints/rgr_top.func.sdc
  source $platform/setRC.tcl
}

proc load_corner_stage {name} {
  global build_dir platform
  load_corner_libraries
  read_db $build_dir/$name/rgr_top.odb
  set ::clock_tree_built 1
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

# HOOKS
# Steps that only some tools offer come from the file that TOP_HOOKS names, if any.
proc route_on_layers {nets layers} {}
proc write_routability {congestion summary} {}
proc write_failing_paths {file} {}
if {[info exists ::env(TOP_HOOKS)] && $::env(TOP_HOOKS) ne ""} {
  source $::env(TOP_HOOKS)
}

# The tree builder and the repairs legalize their new cells as they go, and a cell of no group is
# kept out of every region, which pushed clock buffers 200 um away to the north channel. Before
# such a step every cell leaves its group, and follow_columns puts them back.
proc free_columns {} {
  foreach group [[ord::get_db_block] getGroups] {
    if {![string match column* [$group getName]]} continue
    foreach inst [$group getInsts] { $group removeInst $inst }
  }
}

# CROSSING WIRES
# The lane data, lane requests and partition status cross columns on the upper layers. M6 and M7
# alone, as the read path's budget assumes, left the router's forecast with thousands of faults
# at each cluster of repeaters, and M5 to M7 too; M4 to M7 routes.
set crossing_layers [setting TOP_CROSSING_LAYERS M4-M7]
proc crossing_nets {} {
  set nets {}
  foreach pin [get_pins {u_part*/lane_rsp_data[*] u_part*/lane_rsp_valid[*]}] {
    lappend nets [get_nets -of_objects $pin]
  }
  set south_clamps {g_clamp*.u_clamp_lane_* g_clamp*.u_clamp_idle.* g_clamp*.u_clamp_err.*}
  foreach clamp [get_cells -filter "ref_name =~ AND2x2_ASAP7_75t_*" $south_clamps] {
    lappend nets [get_nets -of_objects [get_pins -of_objects $clamp -filter "direction == output"]]
  }
  return $nets
}

# REPORTS
proc write_top_reports {reports} {
  file mkdir $reports
  write_corner_slack $reports

  # Bank read path: group 0's banks through the read mux to partition 3's lane 0, the farthest
  # column
  set banks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" {g_group[0]*}] \
    -filter "direction == output"]
  report_checks -path_delay max -corner slow -from $banks -to [get_pins {u_part3/lane_rsp_data[*]}] \
    -fields {slew cap fanout} -format full_clock_expanded -digits 1 > $reports/bank_read.txt

  report_clock_skew -digits 1 > $reports/clock.txt
  report_clock_latency -digits 1 >> $reports/clock.txt
  report_design_area >> $reports/summary.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
  write_failing_paths $reports/failing.tsv
  report_vt_mix $reports/vt.txt
}
