source flow/rgr_top/config.tcl

load_stage floorplan
set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }

# SUPPLY NETS
# The partitions sit on the switched rail, everything else of the top on the always-on rail.
foreach name {VDD VDD_SW VSS} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
  }
}
add_global_connection -net VDD -inst_pattern {^(?!u_part[0-9]+$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_part[0-9]+$} -pin_pattern {^VDD} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# BUMPS AND RESERVED TRACKS
# Power and ground bumps alternate in a checkerboard. Each bump column has straps of both nets on
# M9 and each bump row on M8, and every bump lands on a strap of its own net. The M7 bands are
# blocked for the top's own router. At this phase no band covers a channel between partitions or
# a partition's middle.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
source flow/rgr_top/bands.tcl

set m7 [[ord::get_db_tech] findLayer M7]
foreach band $bands {
  lassign $band x0 x1
  odb::dbObstruction_create $block $m7 [um $x0] 0 [um $x1] [$die yMax]
}

# Offsets count from the lower left of the grid's area to the first strap's centre line.
proc strap_offset {centre pitch origin} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  expr {$offset < 0 ? $offset + $pitch : $offset}
}

# BUMP MESH
# M9 has nine pairs of 1 um straps every 48 um, power 4 um west of each bump column and ground
# 4 um east, so that three straps of a bump's net lie under its pad. M8 has 2 um straps at 3 um,
# the widest at the spacing rule's 1 um, since it alone carries current across a partition to the
# middle where the partition's current is drawn. Over a partition the power straps of the feed
# pairs are left for VDD (see ALWAYS-ON RAIL OVER THE PARTITIONS).
set mesh_width 1.0
set mesh_pairs 9
set feed_pairs {4 7}
proc mesh_straps {grid origin_x origin_y power} {
  global bump_pitch bump_x0 bump_y0 mesh_width mesh_pairs
  set gap [expr {$bump_pitch / $mesh_pairs / 2 - $mesh_width}]
  for {set k 0} {$k < $mesh_pairs} {incr k} {
    set shift [expr {$k * $bump_pitch / $mesh_pairs - 4}]
    set nets [list $power VSS]
    if {$power ne "VDD" && $k in $::feed_pairs} { set nets VSS; set shift [expr {$shift + $mesh_width + $gap}] }
    add_pdn_stripe -grid $grid -layer M9 -width $mesh_width -spacing $gap -pitch $bump_pitch -nets $nets \
      -offset [strap_offset [expr {$bump_x0 + $shift}] $bump_pitch $origin_x]
  }

  add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -nets [list $power VSS] \
    -offset [strap_offset [expr {$bump_y0 - 4}] 6.0 $origin_y]

  # The cut pitch keeps the vias of the wide straps apart, as the V8 spacing rule asks.
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps as fine as the kit's own grid, then the upper straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps start half a pitch in, since their vias beside the west edge's M4 ports left the
# router 46 end-of-line faults there (top-route-4).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# M7: two VSS and three VDD straps every 48 um, 1 um clear of the bands. The middle channel
# between partitions gets one of each net, and the VDD strap 33 um past the bump column lies in
# each 12 um channel between banks, whose row ends hold clock leaf and repair buffers.
foreach net {VSS VDD VSS VDD VDD} centre {5 19 29 33 43} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $bump_pitch -nets $net \
    -offset [strap_offset [expr {$bump_x0 + $centre}] $bump_pitch 0.0]
}
mesh_straps core 0.0 0.0 VDD

# PARTITIONS
# Each partition gets its own upper grid on VDD_SW and VSS, which lands on its M6 supply pins. Over
# a partition M7 carries a pair of straps, one of each net, every 1.6 um outside the reserved bands.
# The pairs are counted from the partition's middle, where the static drop analysis draws a
# hardened block's current, so that both nets have a strap within 0.4 um of it.
set m7_pitch 1.6
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rgr_part"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set part_x0 [ord::dbu_to_microns [$box xMin]]
  set part_x1 [ord::dbu_to_microns [$box xMax]]
  define_pdn_grid -macro -name $name -instances "^$name\$" -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.08

  set middle [expr {($part_x0 + $part_x1) / 2}]
  set first [expr {$middle - $m7_pitch * floor(($middle - $part_x0) / $m7_pitch)}]
  for {set centre $first} {$centre < $part_x1} {set centre [expr {$centre + $m7_pitch}]} {
    foreach net {VDD_SW VSS} x [list [expr {$centre - 0.4}] [expr {$centre + 0.4}]] {
      if {$x - 0.272 < $part_x0 + 0.1 || $x + 0.272 > $part_x1 - 0.1} continue
      set free 1
      foreach band $bands {
        lassign $band x0 x1
        if {$x + 0.272 > $x0 - 0.1 && $x - 0.272 < $x1 + 0.1} { set free 0 }
      }
      if {!$free} continue
      add_pdn_stripe -grid $name -layer M7 -width 0.544 -pitch [expr {$part_x1 - $part_x0}] -nets $net \
        -offset [expr {$x - $part_x0}] -number_of_straps 1
    }
  }
  mesh_straps $name $part_x0 [ord::dbu_to_microns [$box yMin]] VDD_SW
}

# BANKS
# The banks' supply pins run along M4, and the core grid's M5 straps cross them.
define_pdn_grid -macro -name banks -cells {^fakeram_256x128$} -voltage_domains CORE -halo {2 2}
add_pdn_connect -grid banks -layers {M4 M5}

# OUTER ROWS
# The grid builder ends the M5 straps at their last via, 0.47 um inside the die, so the rails of
# the two rows at the north and south edges had no via to M5, and cells there read 76 mV of drop
# (top-ir-2). Via stacks on those rails crowded the edge ports and left the router 1,120 faults
# (top-route-8), so those rows and their taps and end cells are taken out before the grid is
# built.
set outer [um 0.54]
set die_top [$die yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $outer || [$box yMax] > $die_top - $outer} { odb::dbRow_destroy $row }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $outer || [$box yMin] >= $die_top - $outer} { odb::dbInst_destroy $inst }
}

# Untrimmed straps reach every bump under its pad.
pdngen -skip_trim

# GROUND ACROSS THE PARTITION EDGES
# The core grid stops 1 um short of each partition grid, which keeps VDD off VDD_SW but also parts
# the two grounds. Each VSS strap on M9 of a partition grid is drawn on 2 um past its edges, so
# that it overlaps the core grid's strap on the same line.
set vss [$block findNet VSS]
set bridge [odb::dbSWire_create $vss ROUTED]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rgr_part"} continue
  set box [$inst getBBox]
  foreach swire [$vss getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getDir] != 1} continue
      set layer [$wire getTechLayer]
      if {[$layer getName] ne "M9"} continue
      if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} continue
      if {[$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
      odb::dbSBox_create $bridge $layer [$wire xMin] [expr {[$box yMin] - [um 2]}] \
        [$wire xMax] [expr {[$box yMax] + [um 2]}] STRIPE
    }
  }
}

# ALWAYS-ON RAIL OVER THE PARTITIONS
# The clamps in the north channel draw VDD, which has no bump there. Over each partition the M9
# power straps of two pairs in nine carry VDD from the bank side to the channel, drawn 2 um past
# the partition's edges onto the core grid's straps on the same lines.
set vdd [$block findNet VDD]
set feed [odb::dbSWire_create $vdd ROUTED]
set m9 [[ord::get_db_tech] findLayer M9]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rgr_part"} continue
  set box [$inst getBBox]
  for {set x [expr {$bump_x0 - 4 - $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    foreach k $feed_pairs {
      set centre [um [expr {$x + $k * $bump_pitch / $mesh_pairs}]]
      set x0 [expr {$centre - [um [expr {$mesh_width / 2}]]}]
      set x1 [expr {$centre + [um [expr {$mesh_width / 2}]]}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
      odb::dbSBox_create $feed $m9 $x0 [expr {[$box yMin] - [um 2]}] $x1 [expr {[$box yMax] + [um 2]}] STRIPE
    }
  }
}

# SWITCHED RAIL ACROSS THE PARTITIONS
# The four partition grids would otherwise be islands of VDD_SW. Their M8 straps lie on the same
# lines, so each is drawn on across the channels between the partitions, where the core grid's
# short M8 pieces are taken out first.
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rgr_part"} { lappend parts [$inst getBBox] }
}
set band_x0 [tcl::mathfunc::min {*}[lmap box $parts { $box xMin }]]
set band_x1 [tcl::mathfunc::max {*}[lmap box $parts { $box xMax }]]
set band_y0 [tcl::mathfunc::min {*}[lmap box $parts { $box yMin }]]
set band_y1 [tcl::mathfunc::max {*}[lmap box $parts { $box yMax }]]

proc inside_part {wire} {
  global parts
  foreach box $parts {
    if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]} { return 1 }
  }
  return 0
}

# The lines of the partitions' own M8 straps, taken from the first partition
set first_part [lindex $parts 0]
foreach name {VDD_SW VSS} {
  dict set lines $name {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      if {[$wire yMin] < [$first_part yMin] || [$wire yMax] > [$first_part yMax]} continue
      if {[$wire xMin] < [$first_part xMin] || [$wire xMax] > [$first_part xMax]} continue
      dict set lines $name [$wire yMin] [list [$wire getTechLayer] [$wire yMax]]
    }
  }
}

foreach name {VDD VSS} {
  set removed {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      if {[$wire yMin] < $band_y0 || [$wire yMax] > $band_y1 || [inside_part $wire]} continue
      # A VSS piece on a partition line is replaced by the joined strap, and its vias stay.
      if {$name eq "VSS" && [dict exists $lines VSS [$wire yMin]]} {
        odb::dbSBox_destroy $wire
        continue
      }
      lappend removed [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      odb::dbSBox_destroy $wire
    }
  }

  # The M7 and M9 vias of the other removed pieces would stay behind, on a VDD_SW strap drawn over
  # the same line or on nothing.
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      if {"M8" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
      foreach box $removed {
        lassign $box x0 y0 x1 y1
        if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
          odb::dbSBox_destroy $wire
          break
        }
      }
    }
  }
}

foreach name {VDD_SW VSS} {
  set join [odb::dbSWire_create [$block findNet $name] ROUTED]
  dict for {y0 line} [dict get $lines $name] {
    lassign $line layer y1
    odb::dbSBox_create $join $layer $band_x0 $y0 $band_x1 $y1 STRIPE
  }
}

# PIN EDGES OF THE PARTITIONS
# The partitions' M5 pins stand on their north and south edges, where the core grid's M5 straps
# ended 96 nm short, so a pin on a strap's track could only be reached through that gap. Over a
# partition's width the straps stop 1 um short, which leaves the router room for a via and a jog.
set clearance [um 1]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      set y0 [$wire yMin]
      set y1 [$wire yMax]
      foreach box $parts {
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} continue
        if {$y1 <= [$box yMin] && $y1 > [$box yMin] - $clearance} { set y1 [expr {[$box yMin] - $clearance}] }
        if {$y0 >= [$box yMax] && $y0 < [$box yMax] + $clearance} { set y0 [expr {[$box yMax] + $clearance}] }
      }
      if {$y0 == [$wire yMin] && $y1 == [$wire yMax]} continue
      odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] $y0 [$wire xMax] $y1 STRIPE
      odb::dbSBox_destroy $wire
    }
  }
}

# DIE EDGE
# The untrimmed straps run on past the die by half a rail width, 9 nm, which the router reports as
# outside the die. Every strap is cut back to the die edge.
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
foreach name {VDD VDD_SW VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
      if {[$wire xMin] >= $x0 && [$wire yMin] >= $y0 && [$wire xMax] <= $x1 && [$wire yMax] <= $y1} continue
      odb::dbSBox_create $swire [$wire getTechLayer] [expr {max([$wire xMin], $x0)}] [expr {max([$wire yMin], $y0)}] \
        [expr {min([$wire xMax], $x1)}] [expr {min([$wire yMax], $y1)}] STRIPE
      odb::dbSBox_destroy $wire
    }
  }
}

# BUMPS
# Each bump becomes a pin of its net on every strap of that net under its 16 um pad, and bumps.txt
# lists feed points along those straps for the IR analysis.
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  # The grid builder's own pins stand at the die edge, where no bump is.
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  dict set bump_pins $name $bterm
}

set m9 [[ord::get_db_tech] findLayer M9]
set pad_half 8.0

proc pad_straps {name x y} {
  global block pad_half
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      if {[$wire xMin] >= [um [expr {$x - $pad_half}]] && [$wire xMax] <= [um [expr {$x + $pad_half}]] &&
          [$wire yMin] <= [um [expr {$y - $pad_half}]] && [$wire yMax] >= [um [expr {$y + $pad_half}]]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  lsort -unique $straps
}

proc over_partition {x y} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgr_part"} continue
    set box [$inst getBBox]
    if {[um $x] > [$box xMin] && [um $x] < [$box xMax] && [um $y] > [$box yMin] && [um $y] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

file mkdir $build_dir/pdn
set map [open $build_dir/pdn/bumps.txt w]
set columns [expr {int(floor(($die_width - $bump_x0) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_y0) / $bump_pitch)) + 1}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$bump_x0 + $i * $bump_pitch}]
    set y [expr {$bump_y0 + $j * $bump_pitch}]
    if {($i + $j) % 2} {
      set net VSS
    } elseif {[over_partition $x $y]} {
      set net VDD_SW
    } else {
      set net VDD
    }
    set straps [pad_straps $net $x $y]
    if {$straps eq ""} {
      puts "No $net strap under the bump at $x $y, which is left out"
      continue
    }
    set pin [odb::dbBPin_create [dict get $bump_pins $net]]
    foreach strap $straps {
      lassign $strap x0 x1
      odb::dbBox_create $pin $m9 $x0 [um [expr {$y - $pad_half}]] $x1 [um [expr {$y + $pad_half}]]
      foreach dy {-7 -5 -3 -1 1 3 5 7} {
        puts $map [format "%s M9 %.3f %.3f" $net [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [expr {$y + $dy}]]
      }
    }
    $pin setPlacementStatus FIRM
  }
}
close $map

check_power_grid -net VDD
check_power_grid -net VDD_SW
check_power_grid -net VSS

save_stage pdn
