# Set before sourcing: scan_port_edge (south or west), and optionally
# scan_chain_file for the order of the chains.

set block [ord::get_db_block]

# Coordinates along the edge and away from it
if {$scan_port_edge eq "south"} {
  set along 0
  set away 1
} elseif {$scan_port_edge eq "west"} {
  set along 1
  set away 0
} else {
  error "scan_stitch: scan_port_edge is south or west, not '$scan_port_edge'"
}

# PORTS
# The bands are cut across the scan port edge, the band nearest each scan_in
# pin going to its chain.
set ports {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
  lappend ports [list $chain [lindex [list $x $y] $along]]
}
set chains [llength $ports]
if {$chains == 0} {
  error "scan_stitch: the design has no scan_in ports"
}
set ports [lsort -integer -index 1 $ports]

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    lappend flops [list [lindex $location $along] [lindex $location $away] $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# CHAINS
# Each chain takes a band of equal count, runs away from the edge through one
# half of it and back through the other, so that it starts and ends near its
# pins. SDFH has only QN, so every stage inverts.
set order {}
for {set band 0} {$band < $chains} {incr band} {
  set chain [lindex $ports $band 0]
  set members [lrange $flops [expr {$band * $count / $chains}] [expr {($band + 1) * $count / $chains - 1}]]
  set half [expr {[llength $members] / 2}]
  set out [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set members [lmap flop [concat $out $back] { lindex $flop 2 }]

  # A chain that ended on a synchronizer's first stage would be timed as a crossing.
  set last [lindex $members end]
  if {[regexp {(meta|stage\[0\])} [$last getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 $last]
  }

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

  # The scan output is tied low in the RTL: drop the tie and drive the port
  # from the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set drivers {}
    set loads [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  dict set order $chain $members
  puts "scan_stitch: chain $chain has [llength $members] flops"
}

if {[info exists scan_chain_file]} {
  set file [open $scan_chain_file w]
  foreach chain [lsort -integer [dict keys $order]] {
    foreach flop [dict get $order $chain] {
      puts $file "$chain [$flop getName]"
    }
  }
  close $file
}
