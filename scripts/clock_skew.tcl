set check_name "CLOCK SKEW"
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit 5.1
set skew_limit 0.7
set checked_clocks {clk_core clk_smp}
set partition_count 4

if {[llength $partitions] != $partition_count} {
  report "partitions" 0 "[llength $partitions] brr_beam instances, expected $partition_count"
}

foreach clock $checked_clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    stop clocks "$clock is not defined by $sdc_file"
  }
}

# clock pins of registers and memories, by the netlist alone. Clock gates are no sinks, and
# neither is a clock pin that a tie cell holds (the memories' BIST clocks).
proc is_tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 1
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set clock_ports {}
foreach library_cell [get_lib_cells */*] {
  set reference [get_name $library_cell]
  set ports [get_lib_pins -quiet */$reference/* -filter "is_clock"]
  if {[llength $ports] > 0 && [get_lib_pins -quiet */$reference/GCLK] eq ""} {
    dict set clock_ports $reference [lmap port $ports {get_name $port}]
  }
}
set netlist_pins {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  set reference [get_name [$instance cell]]
  if {![dict exists $clock_ports $reference]} continue
  foreach port [dict get $clock_ports $reference] {
    set pin [$instance find_pin $port]
    if {$pin ne "NULL" && ![is_tied $pin]} {
      dict set netlist_pins $pin $reference
    }
  }
}
$instances finish

proc partition_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::partitions} {
    return $head
  }
  return top
}

# clock arrival at the active edge, midway between early and late as sign-off measures
# latency. Memories capture on the rising edge.
sta::worst_slack_cmd max
set arrivals {}
set doubled {}
set unclocked {}
dict for {pin reference} $netlist_pins {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  if {[string match RM_IHPSG13_* $reference]} {
    set edge rise
  } else {
    set edge [::clock_arrival::active_edge $vertex]
  }
  set found {}
  if {$edge ne ""} {
    set found [::clock_arrival::at_vertex $vertex $edge]
  }
  if {[dict size $found] == 0} {
    lappend unclocked $name
    continue
  }
  if {[dict size $found] > 1} {
    lappend doubled "$name ([join [dict keys $found] /])"
  }
  dict for {clock corners} $found {
    dict lappend arrivals $clock [partition_of $name] [expr {1e9 * [lindex [dict values $corners] 0]}]
  }
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low $high [expr {$high - $low}]]
}

proc row {label values} {
  lassign [spread $values] count low high skew
  puts [format "%-10s %-9s %7d %9.3f %9.3f %9.3f" {*}$label $count $low $high $skew]
}

set partition_arrivals {}
puts ""
puts [format "%-10s %-9s %7s %9s %9s %9s" clock level pins min max skew]
foreach clock [lsort [dict keys $arrivals]] {
  set levels [dict create]
  foreach {level arrival} [dict get $arrivals $clock] {
    dict lappend levels $level $arrival
  }
  set inside {}
  foreach partition $partitions {
    if {[dict exists $levels $partition]} {
      row [list $clock $partition] [dict get $levels $partition]
      lappend inside {*}[dict get $levels $partition]
    }
  }
  if {[llength $inside] > 0} {
    row [list $clock partitions] $inside
  }
  if {[dict exists $levels top]} {
    row [list $clock top] [dict get $levels top]
  }
  dict set partition_arrivals $clock $inside
}
puts "(ns from the clock's source port, $corner corner, $mode mode)"
puts ""

# pins with an arrival against the separate count from the netlist
set expected 0
dict for {pin reference} $netlist_pins {
  if {[partition_of [get_full_name $pin]] ne "top"} {
    incr expected
  }
}
set inside_unclocked {}
foreach name $unclocked {
  if {[partition_of $name] ne "top"} {
    lappend inside_unclocked $name
  }
}
set counted 0
foreach clock $checked_clocks {
  if {[dict exists $partition_arrivals $clock]} {
    incr counted [llength [dict get $partition_arrivals $clock]]
  }
}
report "clock pins" [expr {$expected > 0 && $counted == $expected && [llength $inside_unclocked] == 0 && [llength $doubled] == 0}] \
  "$counted partition clock pins on [join $checked_clocks { and }], $expected register and memory clock pins in the partitions' netlist[expr {[llength $inside_unclocked] ? ", [llength $inside_unclocked] without a clock ([some $inside_unclocked])" : ""}][expr {[llength $doubled] ? ", [llength $doubled] on two clocks ([some $doubled])" : ""}]"
if {[llength $unclocked] > [llength $inside_unclocked]} {
  puts "note: [expr {[llength $unclocked] - [llength $inside_unclocked]}] clock pins of the top have no clock arrival"
}

foreach clock $checked_clocks {
  if {![dict exists $partition_arrivals $clock] || [llength [dict get $partition_arrivals $clock]] == 0} {
    report "$clock insertion" 0 "no clock pin in the partitions"
    continue
  }
  lassign [spread [dict get $partition_arrivals $clock]] count low high skew
  report "$clock insertion" [expr {$high <= $insertion_limit}] [format "%.3f ns at the latest of %d pins, limit %.1f ns" $high $count $insertion_limit]
  report "$clock skew" [expr {$skew <= $skew_limit}] [format "%.3f ns across %d partitions (%.3f to %.3f), limit %.1f ns" $skew [llength $partitions] $low $high $skew_limit]
}

puts ""
puts "elapsed [elapsed]"
if {$estimate} {
  puts "$check_name FAIL (estimate: no top SPEF, $failures checks failed)"
  exit 1
}
if {$failures > 0} {
  puts "$check_name FAIL ($failures failed)"
  exit 1
}
puts "$check_name PASS"
