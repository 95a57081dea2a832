source flow/rgr_top/config.tcl

# RELEASE 1.0.1 FINAL DATABASE
# The parasitics come before the constraints, so that the port budgets count from the register at
# the mean of the extracted clock arrivals, as in the hold stage.
load_corner_libraries
read_db $build_dir/final/rgr_top.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final/rgr_top.spef
}
set ::clock_tree_built 1
read_sdc constraints/rgr_top.func.sdc
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7
route_on_layers [crossing_nets] $crossing_layers
set eco_dir $build_dir/reset_eco
set reports $eco_dir/reports
file mkdir $reports

proc um {value} { ord::microns_to_dbu $value }

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "reset_eco: no instance $name" }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "reset_eco: $inst_name/$pin has no net" }
  return [$iterm getNet]
}

# The net behind a port's own buffer
proc port_buffer_input {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} { error "reset_eco: port $port does not have one buffer" }
  set buffer [[lindex $iterms 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { return [list $buffer [$iterm getNet]] }
  }
  error "reset_eco: no input on the buffer of $port"
}

# The driven net behind an input port's own buffer
proc port_buffer_output {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} { error "reset_eco: port $port does not have one buffer" }
  set buffer [[lindex $iterms 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "reset_eco: no output on the buffer of $port"
}

proc output_net {inst_name} {
  foreach iterm [[find_inst $inst_name] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "reset_eco: $inst_name drives no net"
}

# A new cell beside a point in um, its pins on the given nets. The legalizer moves it into a free
# site later.
proc add_cell {name master pins x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Every load of a net moves to another net.
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# Repeaters along a line of points, each driving the next. Returns each repeater's output net
# with its point.
proc repeat_along {name source points master} {
  set net $source
  set index 0
  set taps {}
  foreach point $points {
    set out [new_net ${name}_$index]
    add_cell ${name}_repeater$index $master [list A $net Y $out] {*}$point
    lappend taps [list $out {*}$point]
    set net $out
    incr index
  }
  return $taps
}

# The net of the tap nearest a point
proc nearest_tap {taps x y} {
  set ranked [lmap tap $taps {
    lassign $tap net tap_x tap_y
    list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $net
  }]
  return [lindex [lsort -real -index 0 $ranked] 0 1]
}

# The timer's pin of a cell, its name taken literally
proc cell_pin {inst_name pin} {
  return [get_pins [string map {[ \\[ ] \\] * \\* ? \\?} $inst_name]/$pin]
}

proc inst_um {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# PATHS BEFORE
set ports {req0_ready req1_ready req2_ready req3_ready lp_ready}
set credit_pins [lmap part {0 1 2 3} { get_pins u_part$part/ret_credit_valid }]

proc endpoint_slack {pin corner kind} {
  set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 1]
  if {![llength $paths]} { error "reset_eco: no $kind path to [get_full_name $pin] at $corner" }
  return [get_property [lindex $paths 0] slack]
}

# Slack of the ports' and credit pins' worst paths at each corner, and the paths themselves, by
# way of each new gate's inputs once the gates are in.
proc report_new_paths {file} {
  global ports credit_pins
  set out [open $file w]
  foreach corner {slow fast} {
    foreach kind {max min} {
      puts $out "== $corner $kind"
      foreach pin [concat [get_ports $ports] $credit_pins] {
        puts $out [format "%-28s %8.1f" [get_full_name $pin] [endpoint_slack $pin $corner $kind]]
      }
    }
  }
  close $out
  foreach corner {slow fast} {
    foreach {kind name} {max setup min hold} {
      set report [file rootname $file]_${name}_$corner.txt
      report_checks -path_delay $kind -corner $corner -to [concat [get_ports $ports] $credit_pins] \
        -endpoint_path_count 1 -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
      foreach gate [get_cells -quiet eco_*_gate*] {
        foreach input [get_pins -of_objects $gate -filter "direction == input"] {
          report_checks -path_delay $kind -corner $corner -through $input -fields {slew cap fanout} -digits 1 >> $report
        }
      }
    }
  }
}
report_new_paths $reports/before.txt

# RESET ARRIVALS BEFORE
# The synchronizer's last stage becomes a port register, so its clock arrival is read against the
# ports' reference, and the rst_clk_n tree's buffers nearest each port with their arrivals.
set sync_flop [find_inst {u_rst_sync.stage[1]$_DFF_P_}]
set sync_clock [cell_pin [$sync_flop getName] CLK]
set arrivals [open $reports/reset_arrivals.txt w]
puts $arrivals [format "synchronizer clock arrival (slow, late) %.1f ps" [get_property $sync_clock arrival_max_rise]]
puts $arrivals [format "mean clock arrival of clk registers (slow) %.1f ps" [mean_clock_arrival clk slow]]
set sync_out [output_net {u_rst_sync.stage[1]$_DFF_P_}]
set bypass_gates {}
foreach iterm [$sync_out getITerms] {
  if {[$iterm isInputSignal] && [string match NOR2* [[[$iterm getInst] getMaster] getName]]} {
    lappend bypass_gates [$iterm getInst]
  }
}
if {[llength $bypass_gates] != 1} { error "reset_eco: the synchronizer's bypass gate not found" }
set bypass_net [output_net [[lindex $bypass_gates 0] getName]]
set frontier {}
foreach iterm [$bypass_net getITerms] {
  if {[$iterm isInputSignal]} { set frontier [list [output_net [[$iterm getInst] getName]]] }
}
if {[llength $frontier] != 1} { error "reset_eco: rst_clk_n not found behind the bypass gate" }
set rst_clk_root [lindex $frontier 0]
puts $arrivals "rst_clk_n leaves [[[$rst_clk_root getFirstOutput] getInst] getName]"
set tree {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend tree $inst
        lappend next [output_net [$inst getName]]
      }
    }
  }
  set frontier $next
}
foreach port $ports {
  lassign [port_buffer_input $port] buffer net
  lassign [inst_um $buffer] port_x port_y
  set nearest {}
  foreach inst $tree {
    lassign [inst_um $inst] x y
    lappend nearest [list [expr {abs($x - $port_x) + abs($y - $port_y)}] $inst]
  }
  foreach pair [lrange [lsort -real -index 0 $nearest] 0 1] {
    lassign $pair distance inst
    set pin [cell_pin [$inst getName] [[[$inst getFirstOutput] getMTerm] getName]]
    puts $arrivals [format "%-10s %-18s %-22s %6.0f um away, arrival (slow, late) %6.1f ps" $port [$inst getName] \
      [[$inst getMaster] getName] $distance [get_property $pin arrival_max_rise]]
  }
}
close $arrivals

# EDITS
# Fill comes out first so that new cells find room, and every existing cell is locked, so that
# only the new ones move in legalization. The fill is put back where no new cell stands.
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set before [cell_places $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# RESET BRANCH TO THE PORTS
# The rst_clk_n tree's buffers nearest the ports lie 130 to 190 um from the north ports, below the
# partitions, and their arrivals (reset_arrivals.txt) leave no room in the ports' 40% budget. A
# branch of its own leaves the tree's root beside the synchronizer and runs in a few large
# repeaters on the upper layers through the middle logic and the channel between partitions 1
# and 2 to the north channel, and west below the banks to the local port. Small RVT repeaters
# every 50 um missed the north ports by up to 213 ps. The branch starts with a repeater beside
# the root, since its wire on the root gate made the tree 58 ps later.
set repeater BUFx12f_ASAP7_75t_SL
lassign [inst_um [[$rst_clk_root getFirstOutput] getInst]] root_x root_y
set source [repeat_along eco_rst_root $rst_clk_root [list [list $root_x $root_y]] $repeater]
set source_net [lindex $source 0 0]
set north [repeat_along eco_rst_north $source_net {{290 100} {317 210} {317 309}} $repeater]
set north_end [lindex $north end 0]
set branches [dict create]
dict set branches req0_ready [repeat_along eco_rst_west $north_end {{216 311} {90 311}} $repeater]
dict set branches req1_ready [dict get $branches req0_ready]
dict set branches req2_ready [repeat_along eco_rst_east $north_end {{370 311} {500 311}} $repeater]
dict set branches req3_ready [dict get $branches req2_ready]
dict set branches lp_ready [repeat_along eco_rst_south $source_net {{150 8} {40 8}} $repeater]
set branch_nets {}
foreach tap [concat $source $north {*}[dict values $branches]] {
  lappend branch_nets [get_nets [[lindex $tap 0] getName]]
}
route_on_layers [lsort -unique $branch_nets] M5-M7

# PORT READY GATES
# Each port's ready passes an AND gate with rst_clk_n ahead of the cell that drives the port, fed
# from the branch's repeater nearest the port. req2_ready had 31.6 ps of setup slack, which an RVT
# gate takes up, so the gates are SLVT.
foreach port $ports {
  lassign [port_buffer_input $port] buffer net
  lassign [inst_um $buffer] x y
  set reset [nearest_tap [dict get $branches $port] $x $y]
  set gated [new_net eco_${port}]
  move_loads $net $gated
  add_cell eco_${port}_gate AND2x2_ASAP7_75t_SL [list A $net B $reset Y $gated] $x $y
}

# CREDIT GATES
# A credit reaches partition p only while the clamped ret<p>_up, the value that the network sees, is 1.
foreach part {0 1 2 3} {
  set pin [[find_inst u_part$part] findITerm ret_credit_valid]
  set offered [$pin getNet]
  set up [output_net "g_clamp\[$part\].u_clamp_ret_up.g_bit\[0\].u_and"]
  set taken [new_net eco_credit_valid$part]
  $pin disconnect
  $pin connect $taken
  set bbox [$pin getBBox]
  add_cell eco_credit_gate$part AND2x2_ASAP7_75t_R [list A $offered B $up Y $taken] \
    [ord::dbu_to_microns [$bbox xMin]] [expr {[ord::dbu_to_microns [$bbox yMin]] + 2}]
}

# REGISTER PORT ANSWERS
set scan_mode [port_buffer_output scan_mode]
set rst_n [port_buffer_output rst_n]
# An answer is taken only while rst_rclk_n is 1. The take term (cross_req and cross_ack_seen) is
# one NOR gate on the flops' inverted outputs; it becomes a NOR3 with the inverted rst_rclk_n, and
# cross_req's hold term reads the inverted answer through an OR gate.
set ack_seen [output_net {u_regs.u_sync_ack.out$_DFF_P_}]
set take_gate {}
foreach iterm [$ack_seen getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "NOR2x1_ASAP7_75t_R"} {
    lappend take_gate $inst
  }
}
if {[llength $take_gate] != 1} { error "reset_eco: take term of the register port not found" }
set take_gate [lindex $take_gate 0]
set take [output_net [$take_gate getName]]
set cross_req_inverted {}
foreach iterm [$take_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $ack_seen} { set cross_req_inverted [$iterm getNet] }
}
set hold_gate [[[pin_net {u_regs.cross_req$_DFFE_PP_} D] getFirstOutput] getInst]
set hold_pin {}
foreach iterm [$hold_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $ack_seen} { lappend hold_pin $iterm }
}
if {[llength $hold_pin] != 1} { error "reset_eco: cross_req's hold term does not read cross_ack_seen once" }

lassign [inst_um $take_gate] regs_x regs_y
set rclk_sync [output_net {u_rst_rclk_sync.stage[1]$_DFF_P_}]
set rclk_selected [new_net eco_rst_rclk_sync]
add_cell eco_rst_rclk_select NOR2x1_ASAP7_75t_R [list A $scan_mode B $rclk_sync Y $rclk_selected] $regs_x $regs_y
set rclk_reset [new_net eco_rst_rclk_asserted]
add_cell eco_rst_rclk_bypass AOI21x1_ASAP7_75t_R [list A1 $rst_n A2 $scan_mode B $rclk_selected Y $rclk_reset] \
  $regs_x $regs_y
set answered [new_net eco_answered]
move_loads $take $answered
add_cell eco_answer_gate NOR3x1_ASAP7_75t_R [list A $cross_req_inverted B $ack_seen C $rclk_reset Y $answered] \
  $regs_x $regs_y
set unanswered [new_net eco_unanswered]
[lindex $hold_pin 0] disconnect
[lindex $hold_pin 0] connect $unanswered
add_cell eco_hold_gate OR2x2_ASAP7_75t_R [list A $ack_seen B $rclk_reset Y $unanswered] $regs_x $regs_y

# The old take gate now drives nothing.
set removed [list [$take_gate getName]]
set locked [lsearch -all -inline -not -exact $locked $take_gate]
odb::dbInst_destroy $take_gate
odb::dbNet_destroy $take

# LEGALIZATION
# Only the new cells are free to move. Each joins the column region that it stands in.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
}
follow_columns
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $place} { incr moved }
}
puts "reset_eco: [llength $added] cells added, [llength $removed] removed, $moved moved"
if {$moved} { error "reset_eco: $moved existing cells moved in legalization" }
set cells [open $reports/cells.txt w]
foreach name [lsort $added] {
  set inst [$block findInst $name]
  lassign [inst_um $inst] x y
  puts $cells [format "added   %-28s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] $x $y]
}
foreach name $removed {
  puts $cells [format "removed %-28s" $name]
}
close $cells

# GLOBAL ROUTE OF THE TOUCHED NETS
set rerouted [unroute_changed $block $before]
global_route -end_incremental
estimate_parasitics -global_routing
report_new_paths $reports/global.txt

# FILL
# The release's fill goes back where it stands clear of the new cells, by its own names, and the
# rows' last gaps are filled afresh.
set new_boxes [lmap name $added { [$block findInst $name] getBBox }]
set restored 0
foreach cell $fill {
  lassign $cell name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set height [[[ord::get_db] findMaster $master] getHeight]
  set clear 1
  foreach box $new_boxes {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      set clear 0
      break
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "reset_eco: [llength $fill] fill cells taken out, $restored put back"

# DETAILED ROUTE
# The router takes up only the nets without wires.
set violations [route_in_passes M7 $reports/drc.rpt 2]
set antennas [check_antennas -report_file $reports/antenna.txt]
fill_rows {L R SL}
check_placement

save_stage reset_eco
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $build_dir/reset_eco/rgr_top.v

set summary [open $reports/route.txt w]
puts $summary "router violations $violations"
puts $summary "nets routed again $rerouted"
close $summary
set summary [open $reports/eco.txt w]
puts $summary "antenna violations $antennas"
puts $summary "cells added [llength $added]"
puts $summary "cells removed [llength $removed]"
close $summary

# PATHS AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/reset_eco/rgr_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reset_eco/rgr_top.spef
}
report_new_paths $reports/final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
write_top_reports $reports
if {$violations || $antennas} {
  error "reset_eco: $violations router violations and $antennas antenna violations left"
}
