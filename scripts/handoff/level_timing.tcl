# A level's final netlist with its own parasitics and one mode's constraints, at one corner.
source [file join [file dirname [info script]] link_level.tcl]

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

set out [open $::env(RESULT) w]
puts $out [format "%s %s setup %.1f hold %.1f" $::env(TOP) [file tail $::env(SDC)] $setup $hold]
close $out
