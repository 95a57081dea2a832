# BUMPS AND RESERVED TRACKS
# Bumps stand on a 48 um grid centred on the die. An 8 um band of M7 every 24 um, over each bump
# column and halfway between, is kept for the tile network: one third of the tracks. The script
# that sources this file sets die_width and die_height in um, and gets the bands as {x0 x1}
# pairs in um, cut to the die.
set bump_pitch 48.0
set bump_x0 [expr {($die_width - $bump_pitch * floor($die_width / $bump_pitch)) / 2 + $bump_pitch / 2}]
set bump_y0 [expr {($die_height - $bump_pitch * floor($die_height / $bump_pitch)) / 2 + $bump_pitch / 2}]
set band_pitch [expr {$bump_pitch / 2}]
set band_width [expr {$band_pitch / 3}]

set bands {}
for {set x [expr {$bump_x0 - $band_width / 2 - $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $band_pitch}]} {
  set x0 [expr {max(0.0, $x)}]
  set x1 [expr {min($die_width, $x + $band_width)}]
  if {$x1 <= $x0} continue
  lappend bands [list $x0 $x1]
}
