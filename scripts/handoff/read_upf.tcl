# The power intent read by the layout tool onto the level's netlist, with each domain's elements
# found in the design.
source [file join [file dirname [info script]] link_level.tcl]
read_upf -file $::env(UPF)

set block [ord::get_db_block]
set misses {}
set domains {}
foreach domain [$block getPowerDomains] {
  set elements [$domain getElements]
  foreach element $elements {
    if {$element ne "." && [llength [get_cells -quiet $element]] != 1} {
      lappend misses "element $element of [$domain getName]"
    }
  }
  lappend domains "[$domain getName] ([join $elements { }])"
}
set isolations {}
foreach isolation [$block getIsolations] {
  lappend isolations "[$isolation getName] on [$isolation getIsolationSignal] clamp [$isolation getClampValue]"
}

set result "[llength $domains] domains: [join $domains {, }]; isolation: [join $isolations {, }]"
if {[llength $domains] == 0 || [llength $misses]} {
  puts "UPF FAIL: $result; not in the design: [join $misses {, }]"
  exit 1
}
puts "UPF READ $result"
set out [open $::env(RESULT) w]
puts $out $result
close $out
