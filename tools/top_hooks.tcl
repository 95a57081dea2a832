# Steps of the top's layout that need laypnr's own commands. flow/rgr_top/config.tcl sources this
# file when TOP_HOOKS names it and otherwise leaves the steps out.

# Layer range of the given nets, which global and detailed routing keep to
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# The router's forecast of detailed-routing trouble, from the placement
proc write_routability {congestion summary} {
  check_routability -report_file $congestion > $summary
}

# Failing paths by register, with the share of logic, wire and skew in each
proc write_failing_paths {file} {
  report_failing_paths -format tsv -file $file
}
