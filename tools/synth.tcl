lassign $argv level out_dir threads
set rtl_files [lrange $argv 3 end]
if {$level ni {rgr_part rgr_top}} {
  error "unknown level '$level': rgr_part or rgr_top"
}
file mkdir $out_dir

# LIBRARIES
# The first threshold gives the flip-flops and ties.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vts {L R SL}
set vt_names {L LVT R RVT SL SLVT}
foreach vt $vts {
  set name [dict get $vt_names $vt]
  foreach group {SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $name]
  }
}

# Macros last, since the first library sets the units
set macros {fakeregfile_128x64}
if {$level eq "rgr_top"} {
  lappend macros fakeram_256x128
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "rgr_top" && [info exists env(PART_VIEW)] && $env(PART_VIEW) ne ""} {
  read_liberty $env(PART_VIEW)
}

# Wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# Every flip-flop must have a scan twin of its footprint for the swap at layout
# (DFFHQNxN to SDFHxN), so DFFHQx4, DFFLQx4 and the set/reset flop are barred.
# The small drive strengths are barred as in the platform, since they crowd
# the pins.
set first [lindex $vts 0]
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
foreach vt [lrange $vts 1 end] {
  lappend barred DFF*_ASAP7_75t_$vt
}
set_dont_use $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first H] -low [list TIELOx1_ASAP7_75t_$first L] -per_port
set_port_buffer BUFx2_ASAP7_75t_$first

# RTL
set_thread_count $threads
set boxes {}
if {$level eq "rgr_top"} {
  set boxes {-blackbox rgr_part}
}
read_rtl -top $level -ignore_assertions {*}$boxes $rtl_files

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay.
# Otherwise synthesis joins or drops them from reset on, which the sign-off's
# register pairing can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers once the tree
# is built, so the ports are timed against an ideal clock here too.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates, also those held enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt

# Threshold mix
set counts {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set summary [open $out_dir/vt.txt w]
dict for {vt count} $counts {
  puts $summary [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $summary
