# CHAIN STITCHING
# SDFH has only QN, so every stage of a chain inverts.

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A chain that ended on a synchronizer's first stage would be timed as a crossing. Returns the
# members in chain order.
proc stitch_chain {chain members} {
  set block [ord::get_db_block]

  # The last member that is no synchronizer's first stage moves to the end. Swapping the last two
  # was not enough: the rclk chain ended on u_rrst_sync.stage[0] in top-signoff-3.
  for {set end [expr {[llength $members] - 1}]} {$end > 0} {incr end -1} {
    if {![regexp {(meta|stage\\?\[0\\?\])} [[lindex $members $end] getName]]} break
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [scan_net [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # The RTL ties the port low: drop the tie and drive the port from the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set drivers {}
    set loads [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
      foreach driver $drivers { odb::dbInst_destroy $driver }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts "scan_stitch: chain $chain has [llength $members] flops"
  return $members
}
