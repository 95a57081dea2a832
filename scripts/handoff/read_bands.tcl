# The top's abstract as the router reads it, with M7 open over the full height in every band kept
# for the tile network and in at least a third of the outline's width.
foreach lef $::env(LEFS) {
  read_lef $lef
}

set cell $::env(CELL)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  puts "READBACK FAIL: no abstract of $cell"
  exit 1
}
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set die_width [expr {double($width) / $dbu}]
set die_height [expr {double([$master getHeight]) / $dbu}]
source $::env(BANDS)

# BLOCKED COLUMNS
# A wire of the tile network runs across the whole height, so an M7 obstruction or pin shape
# anywhere closes the columns under it.
set spans {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m7} { lappend spans [list [$box xMin] [$box xMax]] }
}
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box getTechLayer] eq $m7} { lappend spans [list [$box xMin] [$box xMax]] }
    }
  }
}

set blocked 0
set end 0
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  set x0 [expr {max($x0, $end)}]
  set x1 [expr {min($x1, $width)}]
  if {$x1 > $x0} {
    incr blocked [expr {$x1 - $x0}]
    set end $x1
  }
}
set free [expr {$width - $blocked}]

# RESERVED BANDS
set closed {}
foreach band $bands {
  lassign [lmap x $band { expr {round($x * $dbu)} }] x0 x1
  foreach span $spans {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      lappend closed [format "%.3f-%.3f" [lindex $band 0] [lindex $band 1]]
      break
    }
  }
}

set result [format "%s M7: %.3f of %.3f um free over the full height (%.1f%%), %d of %d reserved bands free" \
  $cell [expr {double($free) / $dbu}] $die_width [expr {100.0 * $free / $width}] \
  [expr {[llength $bands] - [llength $closed]}] [llength $bands]]
if {[llength $bands] == 0 || [llength $closed] || 3 * $free < $width} {
  puts "READBACK FAIL: $result, at least a third and every band needed; closed bands: [lrange $closed 0 9]"
  exit 1
}
puts "READBACK $result"
set out [open $::env(RESULT) w]
puts $out $result
close $out
