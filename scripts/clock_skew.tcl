set alone [expr {[info exists ::env(PARTITION_RUN)] && $::env(PARTITION_RUN) ne ""}]
set insertion_limit 5.1
set skew_limit 0.7
set top_spread_limit 0.7
set checked_clocks {clk_core clk_smp}
set partition_count 4

if {!$alone} {
  set check_name "CLOCK SKEW"
  set load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
  if {[llength $partitions] != $partition_count} {
    report "partitions" 0 "[llength $partitions] brr_beam instances, expected $partition_count"
  }
}

# The partition alone, from the pin of each clock, as its sign-off run times it: the routed
# database, the run's own slow extraction of it and the functional constraints. Run it in
# openroad, which reads the database.
if {$alone} {
  set check_name "PARTITION INSERTION"
  set failures 0
  set estimate 0
  set partitions {}
  set started [clock seconds]
  set corner slow
  set mode func

  source [file join [file dirname [info script]] check_procs.tcl]

  set run $::env(PARTITION_RUN)
  set database [setting PARTITION_DATABASE build/beam/7_eco.odb]
  set sdc_file [setting SDC_FILE constraints/brr_beam_func.sdc]
  set spef $run/parasitics/slow_1p08V_125C.spef
  set cell_library [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set sram_dir [setting SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
  foreach file [list $run/report.json $database $spef $sdc_file $cell_library] {
    if {![file readable $file]} {
      stop inputs "$file cannot be read"
    }
  }

  # the run's extraction holds only for the database and constraints that the run judged
  set channel [open $run/report.json]
  set run_text [read $channel]
  close $channel
  foreach file [list $database $sdc_file] {
    set hash [lindex [exec sha256sum $file] 0]
    if {[string first "\"$hash\"" $run_text] < 0} {
      stop inputs "$file is not among the inputs of $run"
    }
  }
  puts "corner $corner, mode $mode, constraints $sdc_file"

  read_liberty $cell_library
  if {[catch {read_db $database} message]} {
    stop database "$database: $message"
  }
  set libraries [list $cell_library]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend libraries $sram_dir/lib/[$master getName]_slow_1p08V_125C.lib
        if {[catch {read_liberty [lindex $libraries end]} message]} {
          stop libraries "[lindex $libraries end]: $message"
        }
      }
    }
  }
  puts "libraries: [llength $libraries] ([some [lmap library $libraries {file tail $library}]])"

  set channel [open $spef]
  set header [read $channel 2000]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider] || ![regexp -line {^\*DESIGN\s+"?brr_beam"?} $header]} {
    stop parasitics "$spef has no *DIVIDER or is not of brr_beam"
  }
  sta::set_path_divider $divider
  if {[catch {read_spef $spef} message]} {
    stop parasitics "$spef: $message"
  }
  sta::set_path_divider /
  puts "parasitics: $spef ([elapsed])"

  read_constraints $sdc_file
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

# in the partition alone, the registers and the memories' clock pins are counted apart
proc partition_of {name {reference ""}} {
  if {$::alone} {
    return [expr {[string match RM_IHPSG13_* $reference] ? "macros" : "registers"}]
  }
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
  set level [partition_of $name $reference]
  if {$level eq "top" && [string match RM_IHPSG13_* $reference]} {
    set level top_memories
  }
  dict for {clock corners} $found {
    dict lappend arrivals $clock $level [expr {1e9 * [lindex [dict values $corners] 0]}]
  }
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high [expr {$high - $low}] $mean]
}

proc row {label values} {
  lassign [spread $values] count low high skew mean
  puts [format "%-10s %-9s %7d %9.3f %9.3f %9.3f %9.3f" {*}$label $count $low $high $skew $mean]
}

# partition alone: registers, memory clock pins and both together, from the clock's pin
if {$alone} {
  puts ""
  puts [format "%-10s %-9s %7s %9s %9s %9s %9s" clock sinks pins min max spread mean]
  foreach clock $checked_clocks {
    if {![dict exists $arrivals $clock]} {
      report "$clock insertion" 0 "no clock pin of $clock has an arrival"
      continue
    }
    set kinds [dict create]
    foreach {kind arrival} [dict get $arrivals $clock] {
      dict lappend kinds $kind $arrival
    }
    foreach kind {registers macros} {
      if {[dict exists $kinds $kind]} {
        row [list $clock $kind] [dict get $kinds $kind]
      }
    }
    row [list $clock all] [concat {*}[dict values $kinds]]
    report "$clock sinks" [expr {[dict exists $kinds registers] && [dict exists $kinds macros]}] \
      "[expr {[dict exists $kinds registers] ? [llength [dict get $kinds registers]] : 0}] registers and [expr {[dict exists $kinds macros] ? [llength [dict get $kinds macros]] : 0}] memory clock pins"
  }
  puts "(ns from the partition's clock pin, $corner corner, $mode mode, $spef)"
  puts ""
  set counted 0
  foreach clock $checked_clocks {
    if {[dict exists $arrivals $clock]} {
      incr counted [expr {[llength [dict get $arrivals $clock]] / 2}]
    }
  }
  report "clock pins" [expr {$counted == [dict size $netlist_pins] && [llength $unclocked] == 0 && [llength $doubled] == 0}] \
    "$counted clock pins on [join $checked_clocks { and }], [dict size $netlist_pins] register and memory clock pins in the netlist[expr {[llength $unclocked] ? ", [llength $unclocked] without a clock ([some $unclocked])" : ""}][expr {[llength $doubled] ? ", [llength $doubled] on two clocks ([some $doubled])" : ""}]"
  puts ""
  puts "elapsed [elapsed]"
  if {$failures > 0} {
    puts "$check_name FAIL ($failures failed)"
    exit 1
  }
  puts "$check_name PASS"
  exit 0
}

set partition_arrivals {}
set top_arrivals {}
puts ""
puts [format "%-10s %-9s %7s %9s %9s %9s %9s" clock level pins min max skew mean]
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
    dict set top_arrivals $clock [dict get $levels top]
  }
  if {[dict exists $levels top_memories]} {
    row [list $clock memories] [dict get $levels top_memories]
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

# the top's own registers, one clock at a time, memories left out
foreach clock [lsort [dict keys $top_arrivals]] {
  lassign [spread [dict get $top_arrivals $clock]] count low high skew
  report "$clock top spread" [expr {$skew <= $top_spread_limit}] [format "%.3f ns over the top's %d registers (%.3f to %.3f), limit %.1f ns" $skew $count $low $high $top_spread_limit]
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
