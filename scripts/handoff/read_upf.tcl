# The power intent read by the layout tool onto the level's netlist, with each domain's elements
# found in the design, and each isolation strategy's signal traced to the enable of every clamp
# that the strategy covers.
source [file join [file dirname [info script]] link_level.tcl]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)
}
read_upf -file $::env(UPF)

set block [ord::get_db_block]
set misses {}
set domains {}
foreach domain [$block getPowerDomains] {
  set elements [$domain getElements]
  foreach element $elements {
    if {$element ne "." && [llength [get_cells -quiet $element]] != 1} {
      lappend misses "element $element of [$domain getName]"
    }
  }
  lappend domains "[$domain getName] ([join $elements { }])"
}

# STRATEGY ELEMENTS
# The database keeps no strategy's element list, so the file is read a second time by an
# interpreter of its own, in which set_isolation only records its -elements.
set reader [interp create]
$reader eval {
  set elements {}
  proc unknown {args} {}
  proc set_isolation {args} {
    global elements
    set name {}
    set own {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-update -no_isolation -force_isolation}} continue
      if {[string match -* $word]} {
        incr index
        if {$word eq "-elements"} { lappend own {*}[lindex $args $index] }
        continue
      }
      set name $word
    }
    dict lappend elements $name {*}$own
  }
}
$reader eval [list source $::env(UPF)]
set strategy_elements [$reader eval {set elements}]
interp delete $reader

# TRACING
# Back from an input pin through buffers and inverters, and through gates whose other inputs the
# mode's case analysis holds (scan_mode in operation). Gives each net passed with the number of
# inversions from the start, and the pin or port where the trace ends.
proc trace_back {pin} {
  set nets {}
  set inversions 0
  for {set hop 0} {$hop < 64} {incr hop} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return [list $nets [get_full_name $pin]] }
    dict set nets [get_full_name $net] $inversions
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects $net]
      return [list $nets [expr {$port ne "" ? [get_full_name $port] : "[llength $driver] drivers"}]]
    }
    set cell [get_cells -of_objects $driver]
    set live {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::pin_sim_logic_value $input] ni {0 1}} { lappend live $input }
    }
    set sense {}
    if {[llength $live] == 1} {
      set sense [lsort -unique [lmap edge [get_timing_edges -from $live -to $driver] { $edge sense }]]
    }
    if {$sense eq "negative_unate"} {
      incr inversions
    } elseif {$sense ne "positive_unate"} {
      return [list $nets [get_full_name $driver]]
    }
    set pin $live
  }
  return [list $nets [get_full_name $pin]]
}

# A signal names a net, pin or port of the netlist, or a register, which synthesis names after its
# RTL signal with a suffix after $. A register's QN pin carries its value inverted. Gives the
# signal's net and its inversions.
proc signal_net {signal} {
  set net [get_nets -quiet $signal]
  if {[llength $net] == 1} {
    return [list [get_full_name $net] 0]
  }
  foreach object [list [get_pins -quiet $signal] [get_ports -quiet $signal]] {
    if {[llength $object] == 1} {
      return [list [get_full_name [get_nets -of_objects $object]] 0]
    }
  }
  foreach cell [get_cells -quiet "$signal*"] {
    set name [get_full_name $cell]
    if {$name ne $signal && [string first "$signal\$" $name] != 0} continue
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} continue
    set inverted [string match *N [get_property $output lib_pin_name]]
    return [list [get_full_name [get_nets -of_objects $output]] $inverted]
  }
  return {}
}

# ISOLATION
# The clamps are found by name (CLAMPS). Of a clamp's two inputs, the one traced to an output of
# a domain element is its data, and the strategy covering that output must reach the other, its
# enable. An AND clamp holds 0 while its enable is 0, so with clamp value 0 the enable must be 0
# while the signal is at its sense.
set strategies {}
set guarded {}
set isolation_misses {}
foreach isolation [$block getIsolations] {
  set name [$isolation getName]
  set domain [$isolation getPowerDomain]
  foreach element [$domain getElements] {
    dict lappend guarded $element $name
  }
  set signal [$isolation getIsolationSignal]
  set sense [$isolation getIsolationSense]
  set clamp [$isolation getClampValue]
  set net [signal_net $signal]
  if {$net eq ""} {
    lappend isolation_misses "signal $signal of $name is not in the netlist"
  }
  if {$clamp ne "0" || $sense ni {high low}} {
    lappend isolation_misses "$name has clamp value $clamp and sense $sense, but the clamps are AND cells"
  }
  set own [expr {[dict exists $strategy_elements $name] ? [dict get $strategy_elements $name] : {}}]
  foreach element $own {
    set bits [get_pins -quiet "$element\[*\]"]
    if {[get_cells -quiet $element] eq "" && [get_pins -quiet $element] eq "" && $bits eq ""} {
      lappend isolation_misses "element $element of $name is not in the design"
    }
  }
  dict set strategies $name [dict create signal $signal sense $sense clamp $clamp net $net \
    applies [$isolation getAppliesTo] elements $own count 0]
}

# The strategy that names a pin most closely covers it: by its bit, its bus, its instance, or
# by the whole domain.
proc covering {inst port} {
  global strategies guarded
  set bus [regsub {\[\d+\]$} $port {}]
  set best -1
  set found {}
  foreach name [dict get $guarded $inst] {
    set strategy [dict get $strategies $name]
    if {[dict get $strategy applies] ni {outputs both}} continue
    set elements [dict get $strategy elements]
    if {"$inst/$port" in $elements} {
      set rank 3
    } elseif {"$inst/$bus" in $elements} {
      set rank 2
    } elseif {$inst in $elements} {
      set rank 1
    } elseif {[llength $elements] == 0} {
      set rank 0
    } else {
      continue
    }
    if {$rank > $best} {
      set best $rank
      set found [list $name]
    } elseif {$rank == $best} {
      lappend found $name
    }
  }
  return $found
}

set clamps {}
if {[info exists ::env(CLAMPS)] && $::env(CLAMPS) ne ""} {
  set clamps [get_cells -quiet $::env(CLAMPS)]
}
if {[dict size $strategies]} {
  foreach clamp $clamps {
    set name [get_full_name $clamp]
    set inputs [get_pins -of_objects $clamp -filter "direction == input"]
    if {![string match AND* [get_property $clamp ref_name]] || [llength $inputs] != 2} {
      lappend isolation_misses "clamp $name is a [get_property $clamp ref_name], not a two-input AND"
      continue
    }
    set data {}
    foreach input $inputs {
      lassign [trace_back $input] nets end
      set inst [string range $end 0 [expr {[string last / $end] - 1}]]
      if {[dict exists $guarded $inst]} {
        lappend data $end
      } else {
        set enable [list $nets $end]
      }
    }
    if {[llength $data] != 1} {
      lappend isolation_misses "clamp $name has [llength $data] inputs from domain elements"
      continue
    }
    set source [lindex $data 0]
    set inst [string range $source 0 [expr {[string last / $source] - 1}]]
    set port [string range $source [expr {[string last / $source] + 1}] end]
    set found [covering $inst $port]
    if {[llength $found] != 1} {
      lappend isolation_misses "clamp $name on $source is covered by [llength $found] strategies $found"
      continue
    }
    set strategy [dict get $strategies $found]
    set signal [dict get $strategy signal]
    lassign $enable nets end
    lassign [dict get $strategy net] net inverted
    if {$net eq "" || ![dict exists $nets $net]} {
      lappend isolation_misses "clamp $name on $source ($found): enable comes from $end, not from $signal"
      continue
    }
    set inversions [expr {([dict get $nets $net] + $inverted) % 2}]
    if {$inversions != ([dict get $strategy sense] eq "high")} {
      lappend isolation_misses "clamp $name on $source ($found): enable closes on $signal at the wrong level"
      continue
    }
    dict set strategies $found count [expr {[dict get $strategies $found count] + 1}]
  }
}

set isolations {}
dict for {name strategy} $strategies {
  dict with strategy {
    if {$count == 0} {
      lappend isolation_misses "$name reaches no clamp"
    }
    lappend isolations "$name on $signal ($sense, clamp $clamp, $count clamps)"
  }
}

set result "[llength $domains] domains: [join $domains {, }]; isolation: [join $isolations {, }]"
set faults {}
if {[llength $domains] == 0} {
  lappend faults "no power domain"
}
if {[llength $misses]} {
  lappend faults "not in the design: [join $misses {, }]"
}
if {[llength $isolation_misses]} {
  foreach miss [lrange $isolation_misses 0 19] {
    puts "UPF MISS $miss"
  }
  lappend faults "[llength $isolation_misses] isolation misses, the first: [lindex $isolation_misses 0]"
}
if {[llength $faults]} {
  puts "UPF FAIL: $result; [join $faults {; }]"
  exit 1
}
puts "UPF READ $result"
set out [open $::env(RESULT) w]
puts $out $result
close $out
