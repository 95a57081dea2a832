# Set before sourcing: clk_chains, rclk_chain and rclk_flops. The ports stand on the west edge,
# so the clk flops are cut into bands of equal count across it, in the order of their scan_in
# pins, and each chain runs east through one half of its band and back through the other. SDFH
# has only QN, so every stage inverts. A chain must not end on the first stage of a synchronizer,
# where its output would be timed as a crossing.

set block [ord::get_db_block]

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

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
  puts "Scan chain $chain: [llength $members] flops"
}

# FLOPS BY CLOCK
set clk_flops {}
set rclk_members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$inst in $rclk_flops} {
    lappend rclk_members [list $x $y $inst]
  } else {
    lappend clk_flops [list $x $y $inst]
  }
}

# CLK CHAINS
set ports {}
foreach chain $clk_chains {
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
  lappend ports [list $chain $y]
}
set ports [lsort -integer -index 1 $ports]
set flops [lsort -integer -index 1 [lsort -integer -index 0 $clk_flops]]
set count [llength $flops]
set chains [llength $ports]

for {set band 0} {$band < $chains} {incr band} {
  set members [lrange $flops [expr {$band * $count / $chains}] [expr {($band + 1) * $count / $chains - 1}]]
  set half [expr {[llength $members] / 2}]
  set out [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $members $half end]]
  stitch_chain [lindex $ports $band 0] [lmap flop [concat $out $back] { lindex $flop 2 }]
}

# RCLK CHAIN
set half [expr {[llength $rclk_members] / 2}]
set rclk_members [lsort -integer -index 1 $rclk_members]
set out [lsort -integer -index 0 [lrange $rclk_members 0 [expr {$half - 1}]]]
set back [lsort -integer -decreasing -index 0 [lrange $rclk_members $half end]]
stitch_chain $rclk_chain [lmap flop [concat $out $back] { lindex $flop 2 }]
