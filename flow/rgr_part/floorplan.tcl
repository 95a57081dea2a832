source flow/rgr_part/config.tcl

read_lefs
read_libs slow
read_verilog $netlist
link_design $design
read_sdc $sdc_func

# SIZE
# The core holds the synthesized cells, their growth to the final database
# and the macros at 64% utilization. Scan twins are counted exactly; repair
# and the port buffers added 4.5% and taps 2% of the scan netlist's area at
# placement, and the clock tree, hold repair and the repairs after routing add the share
# below of the placed area.
set utilization 0.64
set repair_growth 0.045
set tap_share 0.02
set tree_growth 0.05
set aspect 1.6

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])(_ASAP7_75t_\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx$size$vt]
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    incr flops
  }
}
set placed_area [expr {($cell_area + $scan_growth) * (1 + $repair_growth) * (1 + $tap_share)}]
set final_area [expr {$placed_area * (1 + $tree_growth)}]
set core_area [expr {($final_area + $macro_area) / $utilization}]

# OUTLINE
# Whole sites and an even number of rows, with 1.08 um from core to die. The
# reorder row sits over a south band that holds the lanes, sized by their share
# of the flops, and the descriptor queue over the row needs a channel of at
# least 6 um below it: where the aspect ratio leaves too little height, the
# core is made taller and narrower.
set site_width 0.054
set row_height 0.27
set margin 1.08
set macro_master [$db findMaster fakeregfile_128x64]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set lane_flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [string match *u_lane.* [$inst getName]]} {
    incr lane_flops
  }
}
set lane_share [expr {double($lane_flops) / max($flops, 1)}]

set core_width [expr {sqrt($core_area * $aspect)}]
set south_band [expr {$lane_share * $placed_area / ($core_width * $utilization)}]
set least_height [expr {$south_band + 2 * $macro_height + 6}]
if {$core_area / $core_width < $least_height} {
  set core_width [expr {$core_area / $least_height}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {2 * int(ceil($core_area / ($sites * $site_width) / $row_height / 2))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

file mkdir $build_dir/floorplan
set summary [open $build_dir/floorplan/size.txt w]
puts $summary [format "cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $scan_growth $flops $macro_area]
puts $summary [format "core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]
puts $summary [format "lane flops %d of %d, south band %.1f um" $lane_flops $flops $south_band]
puts $summary [format "utilization %.1f%% now, %.1f%% expected after placement, %.1f%% at the end" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * ($final_area + $macro_area) / ($core_width * $core_height)}]]
close $summary

# MACROS
# The descriptor queue sits in the north-west corner. The reorder macros form
# a row of four facing pairs across the middle, line 0 in the west, each pair
# with its pins (the macro's west edge, M4) toward a channel of its own. The
# outer macros touch the core's sides, and the gaps between pairs are equal:
# channels up to 12 um, else placement regions.
set channel 11.988
proc on_grid {value step} {
  expr {round($value / $step) * $step}
}

# The pins are 24 nm wide on M4 at the macro's edge, with the macro's own M4
# supply 48 nm inside. Where an M5 track crosses the pins, the router reaches
# them from M5 and leaves hundreds of spacing faults there, so each macro is
# moved by whole sites in the given direction until no M5 track crosses its
# pins. The pins lie at the west edge (R0) or, mirrored, at the east edge (MY).
set pin_width 0.024
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_tracks [lmap track [$m5_grid getGridX] { expr {double($track) / $dbu} }]
proc clear_of_tracks {x orientation step} {
  global m5_tracks pin_width macro_width site_width
  while 1 {
    set pins [expr {$orientation eq "MY" ? $x + $macro_width - $pin_width : $x}]
    set crossed 0
    foreach track $m5_tracks {
      if {$track >= $pins - 1e-6 && $track <= $pins + $pin_width + 1e-6} {
        set crossed 1
        break
      }
    }
    if {!$crossed} {
      return $x
    }
    set x [expr {$x + $step * $site_width}]
  }
}

set register_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend register_files [$inst getName]
  }
}
set reorder [lsort -dictionary [lsearch -all -inline -glob $register_files *u_reorder.*]]
set queue [lsearch -all -inline -not -glob $register_files *u_reorder.*]
if {[llength $queue] != 1 || [llength $reorder] != 8} {
  error "expected one descriptor queue and eight reorder macros, found: $register_files"
}

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

set queue_y [expr {$core_bottom + floor(($core_height - $macro_height) / $row_height) * $row_height}]
place_macro -macro_name $queue -location [list [clear_of_tracks $core_left MY 1] $queue_y] -orientation MY

set row_y [expr {$core_bottom + ceil($south_band / $row_height) * $row_height}]
set pair_width [expr {2 * $macro_width + $channel}]
set gap [expr {($core_width - 4 * $pair_width) / 3}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left [on_grid [expr {$core_left + $pair * ($pair_width + $gap)}] $site_width]
  set right [on_grid [expr {$left + $macro_width + $channel}] $site_width]
  if {$right + $macro_width > $core_right} {
    set right [expr {$core_right - $macro_width}]
  }
  # Moves narrow the channel, never widen it.
  set left [clear_of_tracks $left MY 1]
  set right [clear_of_tracks $right R0 -1]
  place_macro -macro_name [lindex $reorder [expr {2 * $pair}]] -location [list $left $row_y] -orientation MY
  place_macro -macro_name [lindex $reorder [expr {2 * $pair + 1}]] -location [list $right $row_y] -orientation R0
}
foreach name $register_files {
  [$block findInst $name] setPlacementStatus FIRM
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$first_vt \
  -endcap_master TAPCELL_ASAP7_75t_$first_vt -halo_width_x 2 -halo_width_y 2

# PINS
# Links on the north edge, lane k in the k-th quarter of the south edge, and
# the sequencer's drain, idle and error flags, the clock, reset and scan ports
# on the south edge too, the clock and reset at its middle.
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}
set_io_pin_constraint -region top:* -pin_names [port_names {req_* ret_*}]

set lanes [llength [get_ports lane_req_valid*]]
set quarter [expr {$die_width / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins [list lane_req_valid\[$lane\] lane_rsp_valid\[$lane\]]
  for {set bit [expr {13 * $lane}]} {$bit < 13 * ($lane + 1)} {incr bit} {
    lappend pins lane_req_addr\[$bit\]
  }
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend pins lane_rsp_data\[$bit\]
  }
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" \
    [expr {$lane * $quarter}] [expr {($lane + 1) * $quarter}]] -pin_names $pins
}

set middle [expr {$die_width / 2}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 10}] [expr {$middle + 10}]] \
  -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {drain idle err* scan_*}]

# Every pin is on M5, at least four tracks from the next, and 0.288 um deep
# (six M4 tracks). At the two-track default the top's router could not reach
# neighbouring pins without shorts and end-of-line faults, and a pin of the
# least area leaves it one or two places to land a via.
set_pin_length -ver_length 0.288
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

save_stage floorplan
