source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/$::env(ABSTRACT_DB)

# the model's arcs must start at the block's own pins, so the SDC's outside driver, which
# the model would count into every arc, is not applied in this session; the transition that
# it gives at each port is set instead
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# The port budgets are left out too. The derate step below sets its own input delays, and
# OpenSTA can't take away one that has a reference pin.
rename set_input_delay sdc_set_input_delay
proc set_input_delay {args} {}

# a routed block is timed with its tree and sign-off's extraction at this corner
set routed [expr {[string match 6_* $::env(ABSTRACT_DB)] || [string match 7_* $::env(ABSTRACT_DB)]}]
if {$routed} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/constraints.tcl
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
  source $::env(SLEW_FILE)
} else {
  estimate_parasitics -placement
}

set view $::env(VIEW_DIR)/$::env(DESIGN)_$::env(CORNER).lib
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $view

# write_timing_model leaves the constraints' derates out. The timer's own slack from each
# input port, with the derates and then without, gives each check arc's share of them, and
# that difference is added to the arc's constraint. Delay arcs stay as written, since the
# top applies its derates to them as to any cell.
proc check_side {type} {
  return [dict get {setup setup recovery setup hold hold removal hold} $type]
}

# each check arc of the view, with the data edges that it constrains
proc view_checks {path} {
  set checks {}
  set pin ""
  set related ""
  set side ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold|recovery|removal)_rising\s*;} $line -> type]} {
      set side [check_side $type]
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold|recovery|removal)_falling} $line]} {
      error "abstract: $pin has a check on a falling clock edge, which the derate step does not handle"
    } elseif {[regexp {^\s*timing_type} $line]} {
      set side ""
    } elseif {$side ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      dict lappend checks [list $pin $related $side] $edge
    }
  }
  close $channel
  return $checks
}

proc clock_of_port {name} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        lappend found $clock
      }
    }
  }
  if {[llength $found] != 1} {
    error "abstract: [llength $found] clocks on port $name, expected one"
  }
  return [lindex $found 0]
}

# worst slack from a port's rising or falling edge, late (setup and recovery) and early
# (hold and removal)
proc port_slacks {port edge} {
  set slacks {}
  foreach {side kind} {max setup min hold} {
    foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![dict exists $slacks $kind] || $slack < [dict get $slacks $kind]} {
        dict set slacks $kind $slack
      }
    }
  }
  return $slacks
}

set checks [view_checks $view]
set ports {}
foreach check [dict keys $checks] {
  lassign $check pin related type
  dict lappend ports $pin $related
}
foreach pin [dict keys $ports] {
  set port [get_ports $pin]
  set add {}
  foreach related [lsort -unique [dict get $ports $pin]] {
    sdc_set_input_delay 0.0 -clock [clock_of_port $related] {*}$add $port
    set add -add_delay
  }
}

proc all_port_slacks {ports} {
  set result {}
  foreach pin [dict keys $ports] {
    foreach edge {rise fall} {
      dict set result $pin $edge [port_slacks [get_ports $pin] $edge]
    }
  }
  return $result
}
set derated [all_port_slacks $ports]
foreach kind {early late} {
  foreach what {cell_delay net_delay} {
    set_timing_derate -$kind -$what 1.0
  }
}
set plain [all_port_slacks $ports]

# the view's constraint of one arc grows by the derates' share of the port's worst slack
set corrections {}
dict for {check edges} $checks {
  lassign $check pin related type
  foreach edge $edges {
    set with [dict get $derated $pin $edge]
    set without [dict get $plain $pin $edge]
    if {![dict exists $with $type] || ![dict exists $without $type]} {
      error "abstract: the view checks $pin by $type against $related, and the timer finds no such path"
    }
    set delta [expr {[dict get $without $type] - [dict get $with $type]}]
    if {$delta < -0.0005} {
      error [format "abstract: derates make %s %s %s easier by %.4f ns" $pin $edge $type [expr {-$delta}]]
    }
    set delta [expr {max(0.0, $delta)}]
    dict set corrections [list $pin $related $type $edge] $delta
    puts [format "abstract: %-16s %-8s %-5s %-4s derates add %.4f ns" $pin $related $type $edge $delta]
  }
}

set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set output {}
set patched 0
set pin ""
set related ""
set type ""
set edge ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    regsub {_rising$} $type "" type
    if {$type in {setup hold recovery removal}} {
      set type [check_side $type]
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
    if {$template ne "scalar" && [dict exists $corrections [list $pin $related $type $edge]]} {
      error "abstract: $pin $type against $related is a table ($template), which the derate step does not handle"
    }
  } elseif {[regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head value tail]
      && [dict exists $corrections [list $pin $related $type $edge]]} {
    set delta [dict get $corrections [list $pin $related $type $edge]]
    set line [format "%s%.5f%s" $head [expr {$value + $delta}] $tail]
    dict unset corrections [list $pin $related $type $edge]
    incr patched
  }
  lappend output $line
}
if {[dict size $corrections]} {
  error "abstract: [dict size $corrections] check arcs not found again in $view: [dict keys $corrections]"
}
# every input but the clocks carries the bound as its limit, which the top's repairs and
# sign-off's slew check then hold the top's nets to
set bounded 0
set limited {}
set pin ""
foreach line $output {
  lappend limited $line
  if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
  } elseif {[info exists ::env(INPUT_TRANSITION_BOUND)] && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]
      && ![llength [get_property [sta::get_port_pin [get_ports $pin]] clocks]]} {
    lappend limited [format "%smax_transition : %.4f;" $indent $::env(INPUT_TRANSITION_BOUND)]
    incr bounded
  }
}
set channel [open $view w]
puts -nonewline $channel [join $limited \n]
close $channel
puts "abstract: derates added to $patched check arcs of $view"
if {[info exists ::env(INPUT_TRANSITION_BOUND)]} {
  puts "abstract: $bounded inputs limited to $::env(INPUT_TRANSITION_BOUND) ns"
}
