set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
# Faults: utilization orientation pins layers tracks channel
set faults [expr {[info exists ::env(FAULTS)] ? $::env(FAULTS) : ""}]
proc fault {name} { expr {[lsearch $::faults $name] >= 0} }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "top"} {
  read_lef $::env(PART_LEF)
}
read_verilog $::env(NETLIST)
link_design rgr_$level

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { ord::microns_to_dbu $value }
proc put {name x y orient} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus LOCKED
}
proc pin {name x y layer} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.048 0.4} -force_to_die_boundary
}

if {$level eq "part"} {
  # PARTITION
  # Five register files in one row: the queue, then two facing pairs with 3 um channels.
  # The faults utilization and channel go together, since the wide gap needs the wide die.
  set width [expr {[fault utilization] ? 90 : 60}]
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width 44] -core_area [list 2 2 [expr {$width - 2}] 42]
  source $platform/openRoad/make_tracks.tcl
  set orients [list MY MY R0 MY [expr {[fault orientation] ? "MY" : "R0"}]]
  set names {u_desc_queue.u_ram.u_macro u_reorder.g_macro[0].u_ram.u_macro u_reorder.g_macro[1].u_ram.u_macro
             u_reorder.g_macro[2].u_ram.u_macro u_reorder.g_macro[3].u_ram.u_macro}
  set gaps [list 3.0 3.0 [expr {[fault channel] ? 16.0 : 3.0}] 3.0 0]
  set x 2.16
  foreach name $names orient $orients gap $gaps {
    put $name $x 4.86 $orient
    set x [expr {$x + 8.36 + $gap}]
  }

  set step [expr {$width / 4.0}]
  set x 3
  foreach name {req_flit[0] req_flit[1] req_flit[2] req_flit[3] req_valid req_ready ret_flit[0] ret_flit[1]
                ret_flit[2] ret_flit[3] ret_valid ret_credit_valid} {
    set side [expr {[fault pins] && $name eq "req_ready" ? 0 : 44}]
    pin $name $x $side M5
    set x [expr {$x + 2}]
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    set x [expr {$lane * $step + 2}]
    set quarter [expr {[fault pins] && $lane == 0 ? 3 : $lane}]
    pin lane_req_valid\[$lane\] [expr {$quarter * $step + 2}] 0 M5
    foreach bit [list [expr {2 * $lane}] [expr {2 * $lane + 1}]] {
      pin lane_req_addr\[$bit\] [expr {$x + 2 + 2 * ($bit % 2)}] 0 M5
      pin lane_rsp_data\[$bit\] [expr {$x + 6 + 2 * ($bit % 2)}] 0 M5
    }
  }
  set y 3
  foreach name {clk rst_n drain idle scan_en scan_mode} {
    pin $name 0 $y M4
    set y [expr {$y + 2}]
  }
  for {set c 0} {$c < 8} {incr c} {
    pin scan_in\[$c\] 0 [expr {16 + 2 * $c}] M4
    pin scan_out\[$c\] 0 [expr {17 + 2 * $c}] M4
  }
  set top_layer M6
} else {
  # TOP
  # Four partitions along the north edge, 12 um apart, and one bank group of two facing
  # pairs under partitions 1 and 2 with a region beside it.
  set part [[ord::get_db] findMaster rgr_part]
  set part_width [ord::dbu_to_microns [$part getWidth]]
  set part_height [ord::dbu_to_microns [$part getHeight]]
  set width [expr {4 * $part_width + 3 * 12 + 24}]
  set height [expr {$part_height + 84 + 60}]
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
  source $platform/openRoad/make_tracks.tcl
  set part_y [expr {$height - 12 - $part_height}]
  for {set p 0} {$p < 4} {incr p} {
    set x [expr {12 + $p * ($part_width + 12)}]
    if {[fault channel] && $p == 3} { set x [expr {$x + 6}] }
    put u_part$p $x $part_y R0
  }
  set bank_x [expr {$width / 2 - 16.72 - 6 - 16.72}]
  set orients [list MY R0 MY [expr {[fault orientation] ? "MY" : "R0"}]]
  set offsets {0 28.72 33.44 62.16}
  for {set b 0} {$b < 4} {incr b} {
    put u_group0.g_bank\[$b\].u_bank.u_macro [expr {$bank_x - 16.72 + [lindex $offsets $b]}] 16 \
      [lindex $orients $b]
  }
  set region [odb::dbRegion_create $block group0]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region 0 [um 16] [um $width] [um 100]

  # North: the link ports of partition p over its column, in order
  set order {0 1 2 3}
  if {[fault pins]} { set order {1 0 2 3} }
  foreach p $order slot {0 1 2 3} {
    set x [expr {12 + $slot * ($part_width + 12) + 4}]
    foreach name [list req${p}_valid req${p}_ready ret${p}_valid] {
      pin $name $x $height M5
      set x [expr {$x + 2}]
    }
  }
  pin lp_valid\[0\] 20 0 M5
  pin lp_valid\[1\] 24 0 M5
  pin lp_rdata\[0\] 28 0 M5
  pin lp_rdata\[1\] 32 0 M5
  set y 4
  foreach name [concat {clk rclk rst_n rrst_n scan_en scan_mode reg_req reg_ack pwr_off_req pwr_rail_good}] {
    pin $name 0 $y M4
    set y [expr {$y + 1}]
  }
  for {set c 0} {$c < 41} {incr c} {
    pin scan_in\[$c\] 0 [expr {20 + 1.5 * $c}] M4
    pin scan_out\[$c\] 0 [expr {20.75 + 1.5 * $c}] M4
  }
  set top_layer M7
}

# TAPS AND PLACEMENT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1 -halo_width_y 1
if {$level eq "part"} {
  global_placement -skip_io -density 0.5
} else {
  # Few cells on a wide die: start them in the middle and let legalization spread them.
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    $inst setLocation [expr {[$die xMax] / 2}] [expr {[$die yMax] / 3}]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# M7 STRAPS
# A strap of 2.5 um in every 16 um leaves most of the tracks free,
# and one every 3 um leaves a few.
if {$level eq "top"} {
  set vdd [odb::dbNet_create $block VDD]
  $vdd setSpecial
  $vdd setSigType POWER
  set wire [odb::dbSWire_create $vdd ROUTED]
  set m7 [$tech findLayer M7]
  set pitch [expr {[fault tracks] ? 3.0 : 16.0}]
  for {set x 1.0} {$x + 2.5 < $width} {set x [expr {$x + $pitch}]} {
    odb::dbSBox_create $wire $m7 [um $x] 0 [um [expr {$x + 2.5}]] [um $height] STRIPE
  }
}

# ROUTING
# The top and bad layouts are left unrouted but for the one wire below.
if {$faults eq "" && $level eq "part"} {
  set_routing_layers -signal M2-$top_layer
  global_route -allow_congestion
  detailed_route -droute_end_iter 3 -verbose 0
}

# A signal wire above the partition's top layer
if {[fault layers]} {
  set net [[lindex [$block getBTerms] 6] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M7] ROUTED
  $encoder addPoint [um 10] [um 10]
  $encoder addPoint [um 10] [um 20]
  $encoder end
}

write_def $::env(DEF)
if {[info exists ::env(LEF)]} {
  write_abstract_lef $::env(LEF)
}
