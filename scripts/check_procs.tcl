# procedures shared by the flat checks and the partition-alone insertion check

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc report {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# a check that cannot run stops here, and never counts as passed
proc stop {name detail} {
  if {[info exists ::boundary_spef]} {
    file delete $::boundary_spef
  }
  puts "FAIL $name: $detail"
  puts "$::check_name FAIL (cannot run)"
  exit 2
}

# constraints as sign-off reads them, with the tree built and clocks propagated
proc read_constraints {sdc_file} {
  uplevel #0 [list source /opt/signoff/sdc.tcl]
  set ::clock_tree_built 1
  if {[catch {uplevel #0 [list source $sdc_file]} message]} {
    stop constraints "$sdc_file: $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc some {items} {
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "and [expr {[llength $items] - 3}] more"
  }
  return [join $shown ", "]
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}
