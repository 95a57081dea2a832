# EDITS ON A ROUTED DATABASE

# Master and place of every cell, taken before the edits
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# The wires of every net on a new, resized or moved cell are taken up, so that the incremental
# global route and the detailed route connect them again. Returns the number of such nets.
proc unroute_changed {block before} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# DETAILED ROUTE
# Each further pass starts from the wires of the one before and takes on what it left. Returns
# the router's violations.
proc route_in_passes {top_layer drc_report passes} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
  for {set pass 2} {$pass <= $passes && [detailed_route_num_drvs] > 0} {incr pass} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
  }
  return [detailed_route_num_drvs]
}

# FILL
# Every row is filled and the taps stay, as the kit's rules want. Each threshold has fillers of
# its own implant.
proc fill_rows {vts} {
  set fillers {}
  foreach vt $vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
}

# SLACK AT EACH CORNER
proc write_corner_slack {reports} {
  set summary [open $reports/summary.txt w]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew cap fanout} -digits 1 \
      > $reports/setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > $reports/hold_$corner.txt
    puts $summary [format "%-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $summary
}

# THRESHOLD MIX
# Taps and fill left out
proc report_vt_mix {file} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set out [open $file w]
  dict for {vt count} $counts {
    puts $out [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  close $out
}
