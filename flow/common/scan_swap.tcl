set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# SCAN TWINS
# DFFHQNxN becomes SDFHxN of the same threshold. The twin has two more pins,
# so the cell is made anew under the old name. SI stays open until the chains
# are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])(_ASAP7_75t_\w+)$} [$master getName] -> size vt]} {
    continue
  }
  set twin [$db findMaster SDFHx$size$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan_swap: $swapped flip-flops swapped for their scan twins"
