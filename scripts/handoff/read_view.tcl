# One view pair in a fresh session: the abstract as the router reads it and one corner's
# timing model as the timer reads it, with their pins compared.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB)

set cell $::env(CELL)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  puts "READBACK FAIL: no abstract of $cell"
  exit 1
}
set lib_cell [get_lib_cells */$cell]
if {[llength $lib_cell] != 1} {
  puts "READBACK FAIL: [llength $lib_cell] timing models of $cell"
  exit 1
}

# SIGNAL PINS
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend lef_pins [$term getName]
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
  lappend lib_pins [get_property $pin name]
}
set lef_only [lsort [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]]
set lib_only [lsort [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set area [get_property $lib_cell area]
set arcs [llength [$lib_cell timing_arc_sets]]

set result [format "%s %s: abstract %.3f x %.3f um, %d signal pins; model area %.1f um2, %d pins, %d arc sets" \
  $cell [file tail $::env(LIB)] $width $height [llength $lef_pins] $area [llength $lib_pins] $arcs]
if {[llength $lef_only] || [llength $lib_only]} {
  puts "READBACK FAIL: $result; only in the abstract: [lrange $lef_only 0 9]; only in the model: [lrange $lib_only 0 9]"
  exit 1
}
puts "READBACK $result"
set out [open $::env(RESULT) w]
puts $out $result
close $out
