# Worst slack at each port of a level, timed either from its netlist and sign-off's
# extraction (FORM=netlist) or from its Liberty view in a wrapper of one instance
# (FORM=view), with every input delay and output delay set to zero against the clock that
# the hand-off's constraints give the port. scripts/check_handoff.py compares the two.
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {LIBERTY DESIGN SDC_FILE FORM PORT_SLEWS} {
  if {![info exists ::env($name)]} {
    stop "setup: $name not set"
  }
}
set design $::env(DESIGN)
set form $::env(FORM)
foreach library $::env(LIBERTY) {
  read_liberty $library
}

if {$form eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $::env(SPEF)
} elseif {$form eq "view"} {
  # a wrapper module with the view's ports, each joined to the instance's pin of that name
  set cell [get_lib_cells */$design]
  if {[llength $cell] != 1} {
    stop "view: [llength $cell] cells named $design in the libraries"
  }
  set buses {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction eq "internal"} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } elseif {![dict exists $buses $name]} {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set wrapper [file tempfile wrapper_path view_wrapper.v]
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    set direction [dict get $directions $name]
    if {$direction ni {input output}} {
      stop "view: port $name is $direction"
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  puts $wrapper "module ${design}_view ([join [dict keys $buses] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $design block (\n[join $connections ,\n]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_path
  link_design ${design}_view
  file delete $wrapper_path
} else {
  stop "setup: FORM is $form, expected netlist or view"
}

# The port delays of the constraints are only read for their clocks, from the text, since
# a clock generated inside the block has no object in the wrapper. Each other line is given
# to the timer on its own: in the wrapper, a line that names the block's inner pins (a
# generated clock, an exception through the inside) fails and is counted.
set port_clocks {}

# A driving cell at a clock port would be timed into the view's lumped pin capacitance and
# into the netlist's wires, which differ by some 20 ps at the slow corner. Clock ports take
# the transition that the view was written with instead, in both forms.
set drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::drivers $args
}


set channel [open $::env(SDC_FILE)]
set command ""
set skipped {}
set given 0
while {[gets $channel line] >= 0} {
  append command $line \n
  if {![info complete $command] || [regexp {\\\n$} $command]} continue
  set text [string trim [string map {"\\\n" " "} $command]]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} continue
  if {[regexp {^set_(input|output)_delay\M} $text -> direction]} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $text -> clock]
        || ![regexp {\[get_ports \{([^\}]+)\}\]$} $text -> ports]} {
      stop "constraints: port delay not read: '$text'"
    }
    foreach port $ports {
      dict set port_clocks $port $direction $clock 1
    }
    continue
  }
  if {[catch {uplevel #0 $text} message]} {
    if {$form eq "netlist"} {
      stop "constraints: '$text': $message"
    }
    lappend skipped [lindex [split $text] 0]
  } else {
    incr given
  }
}
close $channel
puts "constraints: $given commands given, [llength $skipped] left out ([lsort -unique $skipped])"

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      dict set clock_ports [get_full_name $source] 1
    }
  }
}

# PORT_DRIVE=transition drives every input by its transition, as the views were written,
# to tell the driving cell's share of a difference from the arcs' own
set drive cell
if {[info exists ::env(PORT_DRIVE)]} {
  set drive $::env(PORT_DRIVE)
}
if {$drive ni {cell transition}} {
  stop "setup: PORT_DRIVE is $drive, expected cell or transition"
}
if {$drive eq "cell"} {
  foreach arguments $drivers {
    set ports {}
    foreach port [lindex $arguments end] {
      if {![dict exists $clock_ports [get_full_name $port]]} {
        lappend ports $port
      }
    }
    if {[llength $ports]} {
      sdc_set_driving_cell {*}[lrange $arguments 0 end-1] $ports
    }
  }
}
set channel [open $::env(PORT_SLEWS)]
set transitions 0
while {[gets $channel line] >= 0} {
  if {![regexp {^set_input_transition -(max|min) (\S+) \[get_ports \{(.+)\}\]$} $line -> side value port]} {
    stop "port transitions: unread line '$line' in $::env(PORT_SLEWS)"
  }
  if {[dict exists $clock_ports $port]} {
    set_input_transition -$side $value [get_ports $port]
    incr transitions
  } elseif {$drive eq "transition"} {
    set_input_transition -$side $value [get_ports $port]
  }
}
close $channel
if {$transitions != 2 * [dict size $clock_ports]} {
  stop "port transitions: $transitions for [dict size $clock_ports] clock ports in $::env(PORT_SLEWS)"
}
puts "ports driven by $drive"
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::suppress_msg 1010

set clocks [lmap clock [all_clocks] {get_name $clock}]
dict for {port entry} $port_clocks {
  dict for {direction names} $entry {
    set add {}
    foreach clock [dict keys $names] {
      if {$clock ni $clocks} {
        puts "port $port $direction clock $clock absent"
        continue
      }
      set_${direction}_delay 0.0 -clock [get_clocks $clock] {*}$add [get_ports $port]
      set add -add_delay
    }
  }
}

# Worst slack from each input and to each output. A path bounded by set_max_delay (a
# crossing) has no counterpart in a view, so it is listed apart, and so is one whose
# register is clocked by a clock generated inside the block, for which the view can
# carry no arc.
set inner_clocks {}
foreach clock [all_clocks] {
  set on_port 0
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      set on_port 1
    }
  }
  if {!$on_port && [llength [get_property $clock sources]]} {
    dict set inner_clocks [get_name $clock] 1
  }
}
foreach port [lsort [dict keys $port_clocks]] {
  foreach direction [dict keys [dict get $port_clocks $port]] {
    set option [dict get {input -from output -to} $direction]
    foreach side {max min} {
      set worst {}
      foreach path [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1000] {
        set kind [expr {[$path is_path_delay] ? "bounded" : "slack"}]
        if {$kind eq "slack"} {
          set end_clock [get_property $path endpoint_clock]
          if {$end_clock ne "" && [dict exists $inner_clocks [get_name $end_clock]]} {
            set kind "inner_[get_name $end_clock]"
          }
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
          dict set worst $kind $slack
        }
      }
      dict for {kind slack} $worst {
        puts [format "%s %s %s %s %.4f" $kind $port $direction $side $slack]
      }
    }
  }
}
# whole paths from the ports named in REPORT_PORTS, for the run records
if {[info exists ::env(REPORT_PORTS)]} {
  foreach port [get_ports -quiet $::env(REPORT_PORTS)] {
    foreach side {max min} {
      report_checks -from $port -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} \
        -digits 4
    }
  }
}
puts "done"
