if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$::env(VIEW) eq "flat"} {
  read_verilog $::env(PART_NETLIST)
} else {
  read_liberty $::env(PART_LIB)
}
read_verilog $::env(TOP_NETLIST)
link_design {*}[expr {[info exists ::env(LINK_FLAGS)] ? $::env(LINK_FLAGS) : ""}] rgr_top

# The mode's constraints are written in ps and fF. With the tree built, the port budgets count
# from the registers' mean clock arrival, as in sign-off; without it they counted from the ideal
# edge and every port path was off by the insertion delay.
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
read_spef $::env(TOP_SPEF)
if {$::env(VIEW) eq "flat"} {
  foreach part $::env(PARTS) {
    read_spef -path $part $::env(PART_SPEF)
  }
}

# FIGURES
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1

set out [open $::env(RESULT) w]
puts $out [format "%s %s setup %.1f %.1f hold %.1f %.1f" $::env(VIEW) $::env(MODE) \
  $setup $setup_tns $hold $hold_tns]
close $out
