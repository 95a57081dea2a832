source flow/rgr_part/config.tcl

read_corner_libs
load_stage place
read_sdc $sdc_func
source $platform/setRC.tcl
bar_cells
set_routing_layers -signal M2-M6 -clock M4-M6

# CLOCK WIRES
# The tree is routed on M4 to M6. The platform's clock estimate of 51 ohm/um
# is far above what these layers have, so the tree is judged on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# REGISTER FILE CLOCKS
# Left on the clock net, the register files would get a tree of their own,
# clocked well ahead of the flops. Each gets a buffer on its two clock pins
# instead, which the tree builder balances against the flops like a clock gate.
set clock_net [[$block findBTerm clk] getNet]
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} { set iterm } else { continue }
  }]
  regsub -all {[^A-Za-z0-9]+} [$inst getName] _ name
  set buffer [odb::dbInst_create $block $macro_buffer ${name}_clock_buffer]
  lassign [[lindex $pins 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}
detailed_placement

# TREE
# SLVT buffers keep the latency, and with it the derated part of every port
# budget, short. Clock gates are held to SLVT too while the tree is built,
# which left the gated branches nearer the others at the fast corner.
set tree_buffers [lmap size {4 6f 8 10 12 12f 16f 24} { set cell BUFx${size}_ASAP7_75t_SL }]
set other_gates [get_lib_cells {*/ICG*_ASAP7_75t_L */ICG*_ASAP7_75t_R}]
set_dont_use $other_gates
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers
unset_dont_use $other_gates

# PORT BUDGETS AFTER THE TREE
# The constraints are read again, now counting the ports from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
write_reports cts tree

# REPAIR
repair_design
repair_timing -setup -setup_margin 10
repair_hold
detailed_placement
check_placement
estimate_parasitics -placement

write_reports cts
save_stage cts
