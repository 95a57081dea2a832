# Expects scan_port_edge; scan_chain_clocks and scan_chain_file are optional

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

source flow/common/scan_chain.tcl

# The clock port behind a flop, back through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAINS AND FLOPS
set all_chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  lappend all_chains $chain
}
if {![llength $all_chains]} {
  error "scan_stitch: the design has no scan_in ports"
}

# scan_chain_clocks maps each clock port to its chains, so that no chain
# crosses between clocks. Without it every flop may go on any chain.
if {[info exists scan_chain_clocks]} {
  set groups $scan_chain_clocks
} else {
  set groups [dict create {} $all_chains]
}

set members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock {}
  if {[info exists scan_chain_clocks]} {
    set clock [clock_port $inst]
    if {![dict exists $groups $clock]} {
      error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chains"
    }
  }
  set location [$inst getLocation]
  dict lappend members $clock [list [lindex $location $along] [lindex $location $away] $inst]
}

# STITCHING
# Each clock's flops are cut into bands of equal count across the scan port
# edge, the band nearest each scan_in pin going to its chain. A chain runs away
# from the edge through one half of its band and back through the other, so
# that it starts and ends near its pins.
set order {}
dict for {clock chains} $groups {
  set ports {}
  foreach chain $chains {
    lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
    lappend ports [list $chain [lindex [list $x $y] $along]]
  }
  set ports [lsort -integer -index 1 $ports]
  set flops {}
  if {[dict exists $members $clock]} {
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $clock]]]
  }
  set count [llength $flops]
  set bands [llength $ports]

  for {set band 0} {$band < $bands} {incr band} {
    set chain [lindex $ports $band 0]
    set share [lrange $flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
    set half [expr {[llength $share] / 2}]
    set out [lsort -integer -index 1 [lrange $share 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $share $half end]]
    set stages [lmap flop [concat $out $back] { lindex $flop 2 }]

    dict set order $chain [stitch_chain $chain $stages]
  }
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
