# Expects clk_chains, rclk_chain and rclk_flops

set block [ord::get_db_block]

source flow/common/scan_chain.tcl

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
# The scan ports stand on the west edge, so the clk flops are cut into bands of equal count across
# it, in the order of their scan_in pins. Each chain runs east through one half of its band and
# back through the other.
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
