read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set case $::env(CASE)

# A two-pin net loses its wire
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
  if {[incr count] == 3000} break
}
odb::dbWire_destroy [$net getWire]

# WHAT GOES WRONG
# violation and cut put an obstruction on M2 over the net's second cell, and cut routes in two
# passes. unrouted stops the route before its first round.
set options {}
if {$case in {violation cut}} {
  set box [[[lindex [$net getITerms] end] getInst] getBBox]
  odb::dbObstruction_create $block [$tech findLayer M2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set options {-droute_end_iter 8}
} elseif {$case eq "unrouted"} {
  close [open stop w]
  set options {-droute_stop_file stop}
}

puts "=== route"
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc reports/drc.rpt -verbose 1 {*}$options
if {$case eq "cut"} {
  puts "=== pass 2"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc reports/drc.rpt -verbose 1 {*}$options
}
puts "=== end [detailed_route_num_drvs]"
