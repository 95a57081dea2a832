source flow/rgr_top/config.tcl

# DESIGN
load_libraries
read_verilog $netlist
link_design rgr_top
read_sdc constraints/rgr_top.func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::microns_to_dbu $value }
proc snap {value step} { expr {int(ceil(double($value) / $step)) * $step} }

# SIZES
set part_master [$db findMaster rgr_part]
set part_width [$part_master getWidth]
set part_height [$part_master getHeight]
set bank_master [$db findMaster fakeram_256x128]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]

set channel [um 12]                                    ;# plain channel between hard blocks
set south_band [um 15]                                 ;# local port registers
set lane_band [um 20]                                  ;# least room for lane clamps and request FIFOs
set halo [um 2]
set group_width [expr {4 * $bank_width + 2 * $channel}]
set group_height [expr {2 * $bank_height + $channel}]

# OUTLINE
# A column is one partition and one 12 um channel wide, and the die is twice as wide as high.
# The height must also hold the clamp channel, a partition, the lane band, a bank group and the
# south band, so a tall partition grows the die, and the spare width goes to the east and west
# margins.
set die_height [snap [expr {2 * ($part_width + $channel)}] [expr {2 * $row_height}]]
set column_height [expr {$channel + $part_height + $lane_band + $group_height + $south_band}]
if {$die_height < $column_height} {
  set die_height [snap $column_height [expr {2 * $row_height}]]
}
set die_width [expr {2 * $die_height}]

# The partitions' pins lie on the M5 tracks, so their origins stand on the track pitch, rounded
# so that no channel between them grows past 12 um.
set track [um 0.048]
set pitch [expr {(($part_width + $channel) / $track) * $track}]
set margin [expr {(($die_width - 4 * $part_width - 3 * $channel) / 2 / $track) * $track}]
set part_y [expr {$die_height - $channel - $part_height}]
set group_y $south_band
set group_top [expr {$group_y + $group_height}]

# Column p runs from the middle of one channel between partitions to the next, and the outer
# columns to the die edge.
set column_edges [list 0]
for {set p 1} {$p < 4} {incr p} {
  lappend column_edges [expr {$margin + $p * $pitch - $channel / 2}]
}
lappend column_edges $die_width

set outline [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
initialize_floorplan -die_area $outline -core_area $outline -site $site
source $platform/openRoad/make_tracks.tcl
puts "Outline [lindex $outline 2] x [lindex $outline 3] um, edge margins [ord::dbu_to_microns $margin] um"

# PARTITIONS
# Partition p sits at the north of column p, under its link pins.
for {set p 0} {$p < 4} {incr p} {
  set x [expr {$margin + $p * $pitch}]
  place_macro -macro_name u_part$p -orientation R0 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $part_y]]
}

# BANK GROUPS
# Each group's eight banks form two rows of two facing pairs, MY and R0, whose pins face a channel
# for the arbiters and the first mux level. The banks sit at the west of columns 0 and 1 and the
# east of columns 2 and 3, so that the rest of each column, the group's placement region, faces
# the middle of the die. follow_columns draws the regions after global placement.
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {group[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} [$inst getName] -> group bank]} {
    error "bank [$inst getName] names no group and bank"
  }
  dict set groups $group $bank $inst
}

dict for {group banks} $groups {
  set part_x [expr {$margin + $group * $pitch}]
  if {$group < 2} {
    set group_x $part_x
  } else {
    set group_x [expr {$part_x + $part_width - $group_width}]
  }
  set offsets [list 0 [expr {$bank_width + $channel}] \
                 [expr {2 * $bank_width + $channel}] [expr {3 * $bank_width + 2 * $channel}]]
  set orients {MY R0 MY R0}
  foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    set slot [expr {$bank % 4}]
    set y [expr {$bank < 4 ? $group_y + $bank_height + $channel : $group_y}]
    set x [expr {$group_x + [lindex $offsets $slot]}]
    place_macro -macro_name [$inst getName] -orientation [lindex $orients $slot] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# ROWS AND TAPS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}
cut_rows -halo_width_x [ord::dbu_to_microns $halo] -halo_width_y [ord::dbu_to_microns $halo]

# The channels between partitions and the margins beside them carry wires only, so their rows go.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $part_y && [$box yMax] <= $part_y + $part_height} {
    odb::dbRow_destroy $row
  }
}

# CHANNEL CROSSINGS
# Where a pin channel crosses the gap between the two bank rows, the banks' corners leave the
# router few tracks, and cells there left it hundreds of faults. The rows there are cut, so these
# squares carry wires only.
set crossings {}
dict for {group banks} $groups {
  foreach slot {0 2} {
    set west [[dict get $banks $slot] getBBox]
    set east [[dict get $banks [expr {$slot + 1}]] getBBox]
    lappend crossings [list [$west xMax] [expr {$group_y + $bank_height}] \
      [$east xMin] [expr {$group_y + $bank_height + $channel}]]
  }
}

foreach crossing $crossings {
  lassign $crossing left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $halo - $row_left) / $site_width}]
    set east_start [expr {$row_right - (($row_right - $right - $halo) / $site_width) * $site_width}]
    set east_sites [expr {($row_right - $east_start) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site_master $row_left $y $orient HORIZONTAL \
        $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site_master $east_start $y $orient HORIZONTAL \
        $east_sites $site_width
    }
  }
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [ord::dbu_to_microns $halo] -halo_width_y [ord::dbu_to_microns $halo]

# NORTH PINS
# Each link port stands over the partition pin of its name without the index, on an M5 track.
# The port reaches that pin directly or through its clamp or a gate. Within a partition the
# request link comes first, then the return link, from west to east, and ports are pushed apart
# where the partition's pins are closer than two tracks.
set m5_offset [um 0.012]
set m5_pitch [um 0.048]
set pin_step [expr {2 * $m5_pitch}]

proc partition_pin {block p port} {
  set inst [$block findInst u_part$p]
  regsub {^(req|ret)[0-9]_} $port {\1_} name
  return [$inst findITerm $name]
}

for {set p 0} {$p < 4} {incr p} {
  set order {}
  foreach link {req ret} rank {0 1} {
    foreach bterm [$block getBTerms] {
      if {![string match $link${p}_* [$bterm getName]]} continue
      set iterm [partition_pin $block $p [$bterm getName]]
      if {$iterm eq "NULL"} { error "port [$bterm getName] has no pin on u_part$p" }
      lappend order [list $rank [lindex [$iterm getAvgXY] 1] [$bterm getName]]
    }
  }
  set order [lsort -integer -index 1 $order]
  set order [lsort -integer -index 0 $order]

  set first [expr {[lindex $column_edges $p] + $channel / 2}]
  set last [expr {[lindex $column_edges [expr {$p + 1}]] - $channel / 2}]
  set places {}
  set x [expr {$first - $pin_step}]
  foreach entry $order {
    set x [expr {max([lindex $entry 1], $x + $pin_step)}]
    lappend places $x
  }
  set x [expr {$last + $pin_step}]
  for {set i [expr {[llength $places] - 1}]} {$i >= 0} {incr i -1} {
    set x [expr {min([lindex $places $i], $x - $pin_step)}]
    lset places $i $x
  }
  if {[lindex $places 0] < $first} { error "the link ports of partition $p overflow their column" }

  foreach entry $order x $places {
    set x [expr {$m5_offset + (($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name [lindex $entry 2] -layer M5 -pin_size {0.024 0.4} -force_to_die_boundary \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $die_height]]
  }
}

# SOUTH AND WEST PINS
# Local slot g stands over column g, with each write data bit beside the read data bit of the
# same place. The register port and the power handshake take the south of the west edge, the
# clocks, resets and the top's chains its middle, and the partitions' chains its north, all under
# the partitions, whose blockage would otherwise reach the edge.
proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

proc spread_pins {names edge low high} {
  set block [ord::get_db_block]
  set names [lmap name $names { expr {[$block findBTerm $name] eq "NULL" ? [continue] : $name} }]
  if {$edge eq "south"} {
    lassign {M5 0.012 0.048} layer offset pitch
  } else {
    lassign {M4 0.012 0.048} layer offset pitch
  }
  set step [expr {($high - $low) / [llength $names]}]
  if {$step < 2 * $pitch} { error "[llength $names] pins do not fit between $low and $high um" }
  set place [expr {$low + $step / 2}]
  foreach name $names {
    set track [expr {$offset + round(($place - $offset) / $pitch) * $pitch}]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -pin_size {0.024 0.4} -location [list $track 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -pin_size {0.4 0.024} -location [list 0 $track] -force_to_die_boundary
    }
    set place [expr {$place + $step}]
  }
}

for {set g 0} {$g < 4} {incr g} {
  set names [concat [bits lp_valid $g $g] [bits lp_write $g $g] \
    [bits lp_addr [expr {11 * $g}] [expr {11 * $g + 10}]]]
  for {set bit [expr {128 * $g}]} {$bit < 128 * ($g + 1)} {incr bit} {
    lappend names "lp_wdata\[$bit\]" "lp_rdata\[$bit\]"
  }
  lappend names "lp_rvalid\[$g\]"
  if {$g == 0} { set names [linsert $names 0 lp_ready] }
  spread_pins $names south \
    [ord::dbu_to_microns [expr {[lindex $column_edges $g] + $channel / 2}]] \
    [ord::dbu_to_microns [expr {[lindex $column_edges [expr {$g + 1}]] - $channel / 2}]]
}

set low 10.0
set high [expr {[ord::dbu_to_microns $part_y] - 10.0}]
set third [expr {($high - $low) / 3}]
set register_ports {reg_req reg_write reg_ack pwr_off_req pwr_rail_good}
set register_ports [concat $register_ports [bits reg_addr 0 7] [bits reg_wdata 0 31] [bits reg_rdata 0 31]]
spread_pins $register_ports west $low [expr {$low + $third}]
set middle [list clk rclk rst_n rrst_n]
for {set chain 32} {$chain <= 40} {incr chain} { lappend middle "scan_in\[$chain\]" "scan_out\[$chain\]" }
spread_pins $middle west [expr {$low + $third}] [expr {$low + 2 * $third}]
set upper [list scan_en scan_mode]
for {set chain 0} {$chain < 32} {incr chain} { lappend upper "scan_in\[$chain\]" "scan_out\[$chain\]" }
spread_pins $upper west [expr {$low + 2 * $third}] $high

# CLAMP ROWS
# The clamps are placed here rather than by the placer, each next to the pin it serves: the
# partitions' link outputs in the north channel under their ports, and the lane and status outputs
# in a row under the partition. Rows fill nearest first, around the taps, and the clamps are locked.
proc row_segments {low high} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      lappend segments [list $row [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  return $segments
}

proc place_clamps {clamps segments} {
  global site_width
  set block [ord::get_db_block]
  # Taps and endcaps already in these rows
  set taken {}
  foreach segment $segments {
    lassign $segment row x0 x1 y
    dict set taken $row {}
    dict set cursor $row $x0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach segment $segments {
      lassign $segment row x0 x1 y
      if {[$box yMin] == $y && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }

  foreach entry [lsort -integer -index 1 $clamps] {
    lassign $entry inst target
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach segment $segments {
      lassign $segment row x0 x1 y
      set x [expr {max([dict get $cursor $row], $x0 + (($target - $width / 2 - $x0) / $site_width) * $site_width)}]
      foreach span [lsort -integer -index 0 [dict get $taken $row]] {
        lassign $span left right
        if {$x < $right && $x + $width > $left} { set x $right }
      }
      if {$x + $width > $x1} continue
      set cost [expr {abs($x + $width / 2 - $target)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x $y] }
    }
    if {$best eq ""} { error "no room for clamp [$inst getName]" }
    lassign $best cost row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict set cursor $row [expr {$x + $width}]
  }
}

set north {}
set south {}
foreach inst [$block getInsts] {
  if {![string match AND2x2_* [[$inst getMaster] getName]]} continue
  if {![string match *u_and [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set part_pin ""
  foreach iterm [$input getITerms] {
    if {[string match u_part* [[$iterm getInst] getName]]} { set part_pin $iterm }
  }
  if {$part_pin eq ""} continue
  set part [$part_pin getInst]
  regexp {u_part([0-9]+)} [$part getName] -> p
  lassign [$part_pin getAvgXY] found pin_x pin_y
  set output [[$inst findITerm Y] getNet]
  if {$pin_y > [[$part getBBox] yCenter]} {
    set target $pin_x
    if {[llength [$output getBTerms]]} {
      set target [lindex [[lindex [$output getBTerms] 0] getFirstPinLocation] 1]
    }
    dict lappend north $p [list $inst $target]
  } else {
    dict lappend south $p [list $inst $pin_x]
  }
}

set north_rows [row_segments [expr {$die_height - $channel}] $die_height]
dict for {p clamps} $north {
  place_clamps $clamps $north_rows
  puts "Partition $p: [llength $clamps] clamps in the north channel"
}
set lane_rows [row_segments [expr {$part_y - 8 * $row_height}] $part_y]
dict for {p clamps} $south {
  place_clamps $clamps $lane_rows
  puts "Partition $p: [llength $clamps] clamps under its lanes"
}

save_stage floorplan
