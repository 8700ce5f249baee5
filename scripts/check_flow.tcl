proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE build/beam/4_place.odb]
set sdc_file [setting SDC_FILE constraints/brr_beam_func.sdc]
set log_dir [setting LOG_DIR [file dirname $database]/logs]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [setting SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set failures 0

proc report {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc check {name command} {
  if {[catch {{*}$command} outcome]} {
    report $name 0 "cannot check: $outcome"
  } else {
    report $name {*}$outcome
  }
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc some {items} {
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "and [expr {[llength $items] - 3}] more"
  }
  return [join $shown ", "]
}

# tool messages of a command, kept out of the log; the result and the messages are returned
proc quietly {command} {
  utl::redirectStringBegin
  set code [catch {uplevel #0 $command} result]
  set messages [utl::redirectStringEnd]
  if {$code == 1} {
    error "$result [string trim $messages]"
  }
  return [list $result $messages]
}

proc message_lines {text pattern} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp -- $pattern $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

foreach file [list $database $sdc_file] {
  if {![file readable $file]} {
    puts "FAIL inputs: $file cannot be read"
    puts "FLOW CHECK FAIL"
    exit 2
  }
}
if {[catch {read_db $database} message]} {
  puts "FAIL inputs: $message"
  puts "FLOW CHECK FAIL"
  exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slow-corner views of the cells and of every macro in the database
set libraries [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set library $sram_dir/lib/[$master getName]_slow_1p08V_125C.lib
    if {$library ni $libraries} {
      lappend libraries $library
    }
  }
}
foreach library $libraries {
  if {[catch {quietly [list read_liberty $library]} message]} {
    puts "FAIL inputs: $message"
    puts "FLOW CHECK FAIL"
    exit 2
  }
}

# objects that the flow's constraints named and did not find
proc check_flow_logs {} {
  set logs [lsort [glob -nocomplain $::log_dir/floorplan.log $::log_dir/place.log $::log_dir/global_route.log]]
  if {[llength $logs] == 0} {
    return [list 0 "no floorplan or placement log in $::log_dir"]
  }
  set found {}
  foreach log $logs {
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [message_lines $text {WARNING STA-.*(not found|no valid|empty)|ERROR STA-}] {
      lappend found "[file tail $log]: $line"
    }
  }
  set names {}
  foreach log $logs {
    lappend names [file tail $log]
  }
  if {[llength $found] > 0} {
    return [list 0 "[llength $found] constraint messages: [some $found]"]
  }
  return [list 1 "no STA warning about a missing object in [join $names {, }]"]
}

proc check_constraints {} {
  lassign [quietly [list read_sdc $::sdc_file]] result messages
  set found [message_lines $messages {WARNING|ERROR}]
  if {[llength $found] > 0} {
    return [list 0 "$::sdc_file: [some $found]"]
  }
  return [list 1 "$::sdc_file reads without a warning, [llength [all_clocks]] clocks"]
}

proc check_endpoints {} {
  lassign [quietly {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}] \
    clean messages
  if {!$clean} {
    set found [message_lines $messages {\S}]
    return [list 0 [some $found]]
  }
  return [list 1 "every endpoint is constrained, every register clocked, no loop"]
}

proc check_legal {} {
  utl::redirectStringBegin
  set failed [catch {check_placement -verbose} result]
  set messages [utl::redirectStringEnd]
  if {$failed} {
    set found [message_lines $messages {\S}]
    return [list 0 "[llength $found] lines: [some $found]"]
  }
  return [list 1 "check_placement finds no illegal cell"]
}

proc check_macros {} {
  if {[llength $::macros] == 0} {
    return [list 0 "no macros"]
  }
  set core [$::block getCoreArea]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set wrong {}
  foreach inst $::macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend wrong "$name reaches outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend wrong [format "%s at %.4f %.4f is off the %.3f um manufacturing grid" $name \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [expr {$grid / double($::dbu)}]]
    }
    foreach other $::macros {
      if {[$other getName] <= [$inst getName]} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$box xMax] > [$next xMin] && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
        lappend wrong "$name overlaps [plain_name $other]"
      }
    }
  }
  if {[llength $wrong] > 0} {
    return [list 0 [join $wrong "; "]]
  }
  return [list 1 "[llength $::macros] macros fixed inside the core, on the manufacturing grid, with no overlap"]
}

proc check_supply {net_name kind} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    return [list 0 "no net $net_name"]
  }
  if {[$net getSigType] ne $kind} {
    return [list 0 "$net_name is [$net getSigType], not $kind"]
  }
  # macro pins are listed first
  set open {}
  foreach inst [concat $::macros [$::block getInsts]] {
    if {[dict exists $open [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne $kind} continue
      if {[$iterm getNet] ne $net} {
        dict lappend open [$inst getName] "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set open [concat {*}[dict values $open]]
  set wrong {}
  if {[llength $open] > 0} {
    lappend wrong "[llength $open] supply pins not on $net_name ([some $open])"
  }
  # check_power_grid stops with an error on an open grid, and its warnings say where
  utl::redirectStringBegin
  set failed [catch {check_power_grid -net $net_name} connected]
  set messages [utl::redirectStringEnd]
  set grid [message_lines $messages {PSM-}]
  if {$failed || !$connected} {
    set instances [message_lines $messages {PSM-0039}]
    set shapes [message_lines $messages {PSM-0038}]
    lappend wrong "grid: [llength $instances] unconnected instance pins ([some $instances]), [llength $shapes] unconnected shapes"
  }
  if {[llength $wrong] > 0} {
    return [list 0 [join $wrong "; "]]
  }
  return [list 1 "every $kind pin on $net_name, [lindex $grid 0]"]
}

check "flow logs" check_flow_logs
check constraints check_constraints
check endpoints check_endpoints
check "legal placement" check_legal
check macros check_macros
check "supply VDD" {check_supply VDD POWER}
check "supply VSS" {check_supply VSS GROUND}

if {$failures > 0} {
  puts "FLOW CHECK FAIL ($failures failed)"
  exit 1
}
puts "FLOW CHECK PASS"
