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
# Bumps stand on a 48 um grid centred on the die, power and ground in a checkerboard. Each bump
# column has one M9 strap of each net 4 um either side of it, and each bump row one M8 strap of
# each net, so every bump lands on a strap of its own net. A 16 um band of M7 halfway between
# bump columns, one third of every 48 um, is kept for the tile network, and the M7 straps stand
# in the other two thirds.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_pitch 48.0
set bump_x0 [expr {($die_width - $bump_pitch * floor($die_width / $bump_pitch)) / 2 + $bump_pitch / 2}]
set bump_y0 [expr {($die_height - $bump_pitch * floor($die_height / $bump_pitch)) / 2 + $bump_pitch / 2}]
set reserved_width [expr {$bump_pitch / 3}]

set m7 [[ord::get_db_tech] findLayer M7]
for {set x [expr {$bump_x0 + $bump_pitch / 2 - $reserved_width / 2 - $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  set x0 [expr {max(0.0, $x)}]
  set x1 [expr {min($die_width, $x + $reserved_width)}]
  if {$x1 <= $x0} continue
  odb::dbObstruction_create $block $m7 [um $x0] 0 [um $x1] [$die yMax]
}

# Offsets count from the lower left of the grid's area to the first strap's centre line.
proc strap_offset {centre pitch origin} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  expr {$offset < 0 ? $offset + $pitch : $offset}
}

proc upper_straps {grid origin_x origin_y power} {
  global bump_pitch bump_x0 bump_y0

  # M7: two straps of each net in the free part around each bump column
  foreach net [list $power VSS $power VSS] centre {-12 -4 4 12} {
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch $bump_pitch -nets $net \
      -offset [strap_offset [expr {$bump_x0 + $centre}] $bump_pitch $origin_x]
  }

  # M8 and M9: the bump mesh, power 4 um below or west of each bump line and ground 4 um above or east
  foreach net [list $power VSS] centre {-4 4} {
    add_pdn_stripe -grid $grid -layer M8 -width 1.6 -pitch $bump_pitch -nets $net \
      -offset [strap_offset [expr {$bump_y0 + $centre}] $bump_pitch $origin_y]
    add_pdn_stripe -grid $grid -layer M9 -width 1.6 -pitch $bump_pitch -nets $net \
      -offset [strap_offset [expr {$bump_x0 + $centre}] $bump_pitch $origin_x]
  }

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
upper_straps core 0.0 0.0 VDD

# PARTITIONS
# Each partition gets its own upper grid on VDD_SW and VSS, which lands on its M6 supply pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rgr_part"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  define_pdn_grid -macro -name $name -instances "^$name\$" -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.08
  upper_straps $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] VDD_SW
}

# BANKS
# The banks' supply pins run along M4, and the core grid's M5 straps cross them.
define_pdn_grid -macro -name banks -cells {^fakeram_256x128$} -voltage_domains CORE -halo {2 2}
add_pdn_connect -grid banks -layers {M4 M5}

# Untrimmed straps reach every bump under its pad.
pdngen -skip_trim

# GROUND ACROSS THE PARTITION EDGES
# The core grid stops 1 um short of each partition grid, which keeps VDD off VDD_SW but also parts
# the two grounds. Each vertical VSS strap of a partition grid is drawn on 2 um past its edges, so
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
      if {[$layer getName] ni {M7 M9}} continue
      if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} continue
      if {[$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
      odb::dbSBox_create $bridge $layer [$wire xMin] [expr {[$box yMin] - [um 2]}] \
        [$wire xMax] [expr {[$box yMax] + [um 2]}] STRIPE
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

foreach name {VDD VSS} {
  set removed {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      if {[$wire yMin] < $band_y0 || [$wire yMax] > $band_y1 || [inside_part $wire]} continue
      lappend removed [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      odb::dbSBox_destroy $wire
    }
  }

  # The M7 and M9 vias of a removed VDD piece would stay behind and land on the VDD_SW strap drawn
  # over the same line. Those of VSS land on its own joined strap and stay.
  if {$name ne "VDD"} continue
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

set first_part [lindex $parts 0]
foreach name {VDD_SW VSS} {
  set net [$block findNet $name]
  set lines {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      if {[$wire yMin] < [$first_part yMin] || [$wire yMax] > [$first_part yMax]} continue
      if {[$wire xMin] < [$first_part xMin] || [$wire xMax] > [$first_part xMax]} continue
      dict set lines [$wire yMin] [list [$wire getTechLayer] [$wire yMax]]
    }
  }
  set join [odb::dbSWire_create $net ROUTED]
  dict for {y0 line} $lines {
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
# Each bump becomes a pin of its net on the M9 strap under its 16 um pad, and bumps.txt lists
# feed points along that strap for the IR analysis.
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

# A bump in a channel between partitions has no strap of its own net under it.
proc on_strap {name x y} {
  set block [ord::get_db_block]
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      if {[$wire xMin] <= [um [expr {$x - 0.8}]] && [$wire xMax] >= [um [expr {$x + 0.8}]] &&
          [$wire yMin] <= [um [expr {$y - 8}]] && [$wire yMax] >= [um [expr {$y + 8}]]} {
        return 1
      }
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
    set y [expr {$bump_y0 + $j * $bump_pitch}]
    if {($i + $j) % 2} {
      set net VSS
      set x [expr {$bump_x0 + $i * $bump_pitch + 4}]
    } else {
      set net VDD
      set x [expr {$bump_x0 + $i * $bump_pitch - 4}]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rgr_part"} continue
        set box [$inst getBBox]
        if {[um $x] > [$box xMin] && [um $x] < [$box xMax] && [um $y] > [$box yMin] && [um $y] < [$box yMax]} {
          set net VDD_SW
        }
      }
    }
    if {![on_strap $net $x $y]} {
      puts "No $net strap under the bump at $x $y, which is left out"
      continue
    }
    set pin [odb::dbBPin_create [dict get $bump_pins $net]]
    odb::dbBox_create $pin $m9 [um [expr {$x - 0.8}]] [um [expr {$y - 8}]] [um [expr {$x + 0.8}]] [um [expr {$y + 8}]]
    $pin setPlacementStatus FIRM
    foreach dy {-6 -3 0 3 6} {
      puts $map [format "%s M9 %.3f %.3f" $net $x [expr {$y + $dy}]]
    }
  }
}
close $map

check_power_grid -net VDD
check_power_grid -net VDD_SW
check_power_grid -net VSS

save_stage pdn
