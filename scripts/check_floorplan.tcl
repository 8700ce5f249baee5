proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DATABASE build/beam/4_place.odb]
set flow_dir [setting FLOW_DIR flow]
set level [setting LEVEL beam]
set utilization_limit 54.0
set orientations {u_buf0 MX u_buf1 R180 u_buf2 R0 u_buf3 MY}
set failures 0

proc report {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# a check that stops with an error counts as failed
proc check {name command} {
  if {[catch {{*}$command} outcome]} {
    report $name 0 "cannot check: $outcome"
  } else {
    report $name {*}$outcome
  }
}

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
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

if {![file readable $database]} {
  puts "FAIL database: $database cannot be read"
  puts "FLOORPLAN FAIL"
  exit 2
}
if {[catch {read_db $database} message]} {
  puts "FAIL database: $message"
  puts "FLOORPLAN FAIL"
  exit 2
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# cells and macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

proc check_utilization {} {
  set cell_area 0.0
  set unplaced {}
  foreach inst $::cells {
    if {![$inst isPlaced]} {
      lappend unplaced [plain_name $inst]
      continue
    }
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set macro_area 0.0
  foreach inst $::macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$::core dx]) * [$::core dy]}]
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set square [expr {double($::dbu) * $::dbu * 1e6}]
  set detail [format "%.2f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2), limit %.0f%%" \
    $percent [expr {$cell_area / $square}] [expr {$macro_area / $square}] [expr {$core_area / $square}] \
    $::utilization_limit]
  if {[llength $unplaced] > 0} {
    return [list 0 "[llength $unplaced] cells unplaced ([some $unplaced]); $detail"]
  }
  return [list [expr {$percent <= $::utilization_limit}] $detail]
}

proc check_orientation {} {
  set found {}
  set wrong {}
  foreach inst $::macros {
    set name [plain_name $inst]
    set wrapper [lindex [split $name ./] 0]
    if {![dict exists $::orientations $wrapper]} {
      lappend wrong "$name has no planned orientation"
      continue
    }
    dict lappend found $wrapper $name
    set planned [dict get $::orientations $wrapper]
    if {[$inst getOrient] ne $planned} {
      lappend wrong "$name is [$inst getOrient], planned $planned"
    }
  }
  dict for {wrapper planned} $::orientations {
    if {![dict exists $found $wrapper]} {
      lappend wrong "no macro under $wrapper"
    } elseif {[llength [dict get $found $wrapper]] != 1} {
      lappend wrong "[llength [dict get $found $wrapper]] macros under $wrapper"
    }
  }
  if {[llength $wrong] > 0} {
    return [list 0 [join $wrong "; "]]
  }
  set placed {}
  foreach inst $::macros {
    lappend placed "[lindex [split [plain_name $inst] ./] 0] [$inst getOrient]"
  }
  return [list 1 [join [lsort $placed] ", "]]
}

# macros below the core's middle face north into the central band, those above face south
proc check_macro_pins {} {
  if {[llength $::macros] == 0} {
    return [list 0 "no macros"]
  }
  set middle [expr {([$::core yMin] + [$::core yMax]) / 2}]
  set lower_top [$::core yMin]
  set upper_bottom [$::core yMax]
  set wrong {}
  set count 0
  foreach inst $::macros {
    set box [$inst getBBox]
    set facing [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "north" : "south"}]
    if {$facing eq "north"} {
      set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {$facing eq "north"} {
        set gap [expr {[$box yMax] - [$pin yMax]}]
      } else {
        set gap [expr {[$pin yMin] - [$box yMin]}]
      }
      if {$gap > $::dbu} {
        lappend wrong "[plain_name $inst]/[[$iterm getMTerm] getName] [microns $gap] um off its $facing edge"
      }
      incr count
    }
  }
  if {$upper_bottom <= $lower_top} {
    return [list 0 "no central band between the macro rows"]
  }
  if {[llength $wrong] > 0} {
    return [list 0 "[llength $wrong] pins not facing the central band: [some $wrong]"]
  }
  return [list 1 "$count signal pins of [llength $::macros] macros face the central band ([microns [expr {$upper_bottom - $lower_top}]] um high)"]
}

# halo from the row cuts of the flow's macro script
proc flow_halo {} {
  set script $::flow_dir/${::level}_macros.tcl
  set file [open $script]
  set text [read $file]
  close $file
  if {![regexp {cut_rows[^\n]*-halo_width_x\s+([0-9.]+)} $text -> x]
      || ![regexp {cut_rows[^\n]*-halo_width_y\s+([0-9.]+)} $text -> y]} {
    error "no cut_rows halo in $script"
  }
  return [list $x $y]
}

proc check_halo {} {
  lassign [flow_halo] halo_x halo_y
  set dx [expr {round($halo_x * $::dbu)}]
  set dy [expr {round($halo_y * $::dbu)}]
  set inside {}
  foreach inst $::cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $::macros {
      set keep [$macro getBBox]
      if {[overlaps $box [expr {[$keep xMin] - $dx}] [expr {[$keep yMin] - $dy}] \
          [expr {[$keep xMax] + $dx}] [expr {[$keep yMax] + $dy}]]} {
        lappend inside "[plain_name $inst] near [plain_name $macro]"
      }
    }
  }
  if {[llength $inside] > 0} {
    return [list 0 "[llength $inside] cells inside a $halo_x x $halo_y um halo: [some $inside]"]
  }
  return [list 1 "no cell within $halo_x um beside or $halo_y um above or below a macro"]
}

# macros whose heights overlap form a row; the gap between neighbours in a row is a channel
proc column_channels {} {
  set boxes {}
  foreach inst $::macros {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set channels {}
  foreach left $boxes {
    set right {}
    foreach other $boxes {
      if {[lindex $other 0] < [lindex $left 2]} continue
      if {[lindex $other 1] >= [lindex $left 3] || [lindex $other 3] <= [lindex $left 1]} continue
      if {$right eq "" || [lindex $other 0] < [lindex $right 0]} {
        set right $other
      }
    }
    if {$right ne ""} {
      lappend channels [list [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] \
        [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 3])}]]
    }
  }
  return $channels
}

proc check_channel {} {
  set channels [column_channels]
  if {[llength $channels] == 0} {
    return [list 0 "no channel between macro columns found"]
  }
  set inside {}
  foreach inst $::cells {
    if {![$inst isPlaced]} continue
    foreach channel $channels {
      if {[overlaps [$inst getBBox] {*}$channel]} {
        lappend inside [plain_name $inst]
      }
    }
  }
  set widths {}
  foreach channel $channels {
    lappend widths [microns [expr {[lindex $channel 2] - [lindex $channel 0]}]]
  }
  if {[llength $inside] > 0} {
    return [list 0 "[llength $inside] cells in the column channel: [some $inside]"]
  }
  return [list 1 "[llength $channels] channels ([join $widths ", "] um wide) hold no cell"]
}

proc check_pin_sides {} {
  set south 0
  set north 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain_name $bterm]
    set wanted [expr {[string match beam_* $name] ? "south" : "north"}]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name has no pin"
      continue
    }
    foreach pin $pins {
      set box [$pin getBBox]
      if {[$box yMin] <= [$::die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$::die yMax]} {
        set side north
      } elseif {[$box xMin] <= [$::die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$::die xMax]} {
        set side east
      } else {
        set side inside
      }
      if {$side ne $wanted} {
        lappend wrong "$name on $side"
      } else {
        incr $side
      }
    }
  }
  if {[llength $wrong] > 0} {
    return [list 0 "[llength $wrong] ports off their edge: [some $wrong]"]
  }
  return [list 1 "$south beam ports on the south edge, $north other signal ports on the north edge"]
}

# scan structure

proc is_flop {master} {
  return [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the port that drives a net, back through buffers, inverters and clock gates
proc source_port {net} {
  set seen {}
  while {$net ne "NULL"} {
    if {[dict exists $seen [$net getName]]} {
      return "loop at [plain_name $net]"
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain_name $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven net [plain_name $net]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master] || [regexp {^sg13g2_inv_} [$master getName]]} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return "[plain_name $inst] ([$master getName])"
    }
  }
  return "unconnected"
}

set synchronizer_first {}
set synchronizer_second {}
set flops {}
foreach inst $cells {
  if {[is_flop [$inst getMaster]]} {
    lappend flops $inst
  }
  if {[regexp {(^|[./])stage1(\[\d+\])?(_reg)?$} [plain_name $inst]] && [is_flop [$inst getMaster]]} {
    dict set synchronizer_first [$inst getName] 1
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [is_flop [[$iterm getInst] getMaster]]} {
        dict set synchronizer_second [[$iterm getInst] getName] 1
      }
    }
  }
}

proc check_scan_flops {} {
  set first [dict size $::synchronizer_first]
  set second [dict size $::synchronizer_second]
  if {$first == 0} {
    return [list 0 "no synchronizer first stage (stage1) found by name"]
  }
  if {$second != $first} {
    return [list 0 "$first synchronizer first stages drive $second second stages"]
  }
  set plain {}
  set enable {}
  set scan 0
  foreach inst $::flops {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      incr scan
      set source [source_port [[$inst findITerm SCE] getNet]]
      if {$source ne "scan_en"} {
        lappend enable "[plain_name $inst] SCE from $source"
      }
    } elseif {![dict exists $::synchronizer_first $name] && ![dict exists $::synchronizer_second $name]} {
      lappend plain "[plain_name $inst] ([$master getName])"
    }
  }
  if {[llength $plain] > 0} {
    return [list 0 "[llength $plain] flops are not scan flops: [some $plain]"]
  }
  if {[llength $enable] > 0} {
    return [list 0 "[llength $enable] scan flops not enabled by scan_en: [some $enable]"]
  }
  return [list 1 "$scan of [llength $::flops] flops are scan flops, [expr {$first + $second}] synchronizer stages plain"]
}

# next element of a chain: the scan inputs and ports that a net reaches through buffers
proc chain_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[} [plain_name $bterm]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks $inst
      } elseif {[is_buffer [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc check_chains {} {
  set inputs {}
  foreach bterm [$::block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [plain_name $bterm] -> index]} {
      lappend inputs [list $index $bterm]
    }
  }
  if {[llength $inputs] == 0} {
    return [list 0 "no scan_in ports"]
  }
  set wrong {}
  set chained {}
  set summary {}
  foreach entry [lsort -integer -index 0 $inputs] {
    lassign $entry index bterm
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {$net ne "NULL"} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        set end "[llength $sinks] scan loads on [plain_name $net]"
        break
      }
      set sink [lindex $sinks 0]
      if {[string match *dbBTerm* $sink]} {
        set end [plain_name $sink]
        break
      }
      if {[dict exists $chained [$sink getName]]} {
        set end "a loop at [plain_name $sink]"
        break
      }
      dict set chained [$sink getName] $index
      incr length
      set last $sink
      dict set domains [source_port [[$sink findITerm CLK] getNet]] 1
      if {[dict exists $::synchronizer_first [$sink getName]] || [dict exists $::synchronizer_second [$sink getName]]} {
        lappend wrong "chain $index runs through synchronizer stage [plain_name $sink]"
      }
      set net [[$sink findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend wrong "chain $index ends at $end after $length flops"
    }
    if {[dict size $domains] != 1} {
      lappend wrong "chain $index spans clocks [join [dict keys $domains] {, }]"
    }
    if {$last ne "" && [dict exists $::synchronizer_first [$last getName]]} {
      lappend wrong "chain $index ends on synchronizer first stage [plain_name $last]"
    }
    lappend summary "$index: $length flops on [join [dict keys $domains] /]"
  }
  set missing {}
  foreach inst $::flops {
    if {[is_scan_flop [$inst getMaster]] && ![dict exists $chained [$inst getName]]} {
      lappend missing [plain_name $inst]
    }
  }
  if {[llength $missing] > 0} {
    lappend wrong "[llength $missing] scan flops on no chain ([some $missing])"
  }
  if {[llength $wrong] > 0} {
    return [list 0 [join $wrong "; "]]
  }
  return [list 1 "chain [join $summary ", chain "], each from scan_in to its scan_out"]
}

# routing layers, as the database holds them and as the flow's scripts set them
proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "unknown routing layer $name"
  }
  return [$layer getRoutingLevel]
}

# the level's settings that the Makefile passes to the flow's scripts
proc flow_variables {} {
  set file [open [setting MAKEFILE Makefile]]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  if {![regexp -line "^${::level}_vars\\s*:?=(.*)$" $text -> assignments]} {
    error "no ${::level}_vars in the Makefile"
  }
  set variables {}
  foreach {-> name value} [regexp -all -inline {(\w+)=("[^"]*"|\S+)} $assignments] {
    dict set variables $name [string trim $value \"]
  }
  return $variables
}

# values that a script gives a plain Tcl variable; an assignment that reads an environment
# variable which this level leaves unset counts only where the script tests for it first
proc assigned_values {text name variables} {
  set values {}
  foreach {-> value} [regexp -all -line -inline "^\\s*set\\s+$name\\s+(\\S+)\\s*\$" $text] {
    if {[catch {resolve $value $variables} resolved]} {
      if {[regexp {\$(?:::)?env\((\w+)\)} $value -> env] && \
          [string first "info exists ::env($env)" $text] >= 0} {
        continue
      }
      error $resolved
    }
    lappend values $resolved
  }
  if {![llength $values]} {
    error "\$$name is never set"
  }
  return $values
}

proc resolve {text variables} {
  foreach {reference name} [regexp -all -inline {\$(?:::)?env\((\w+)\)} $text] {
    if {[dict exists $variables $name]} {
      set value [dict get $variables $name]
    } elseif {[info exists ::env($name)]} {
      set value $::env($name)
    } else {
      error "$name is set neither by ${::level}_vars nor in the environment"
    }
    set text [string map [list $reference $value] $text]
  }
  return $text
}

# top signal layer of the locked limits
proc limit_layer {} {
  set limits [setting LIMITS signoff/brr_${::level}.limits.toml]
  set file [open $limits]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $text -> layer]} {
    error "no top_layer in $limits"
  }
  return $layer
}

proc check_layers {} {
  set variables [flow_variables]
  set top_signal_layer [limit_layer]
  set limit [layer_level $top_signal_layer]
  set wrong {}
  set found {}
  foreach {kind minimum maximum} [list signal [$::block getMinRoutingLayer] [$::block getMaxRoutingLayer] \
      clock [$::block getMinLayerForClock] [$::block getMaxLayerForClock]] {
    if {$maximum <= 0} {
      lappend wrong "database has no $kind layer limit"
    } else {
      set top [[$::tech findRoutingLayer $maximum] getName]
      set bottom [[$::tech findRoutingLayer [expr {max($minimum, 1)}]] getName]
      lappend found "$kind $bottom-$top"
      if {$maximum > $limit} {
        lappend wrong "database allows $kind on $top"
      }
    }
  }
  set settings 0
  foreach script [glob -nocomplain $::flow_dir/*.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    set file [open $script]
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {[regexp {^\s*#} $line]} continue
      if {[regexp {set_routing_layers|_routing_layer} $line]} {
        set line [resolve $line $variables]
      }
      set layers {}
      if {[regexp {set_routing_layers} $line]} {
        incr settings
        foreach {-> range} [regexp -all -inline -- {-(?:signal|clock)\s+(\S+)} $line] {
          if {[regexp {^\$(\w+)$} $range -> name]} {
            foreach value [assigned_values $text $name $variables] {
              lappend layers {*}[split $value -]
            }
          } else {
            lappend layers {*}[split $range -]
          }
        }
      }
      foreach {-> layer} [regexp -all -inline -- {-(?:top|bottom|max|min)_routing_layer\s+(\S+)} $line] {
        lappend layers $layer
      }
      foreach layer [lsort -unique $layers] {
        if {[layer_level $layer] > $limit} {
          lappend wrong "[file tail $script]:$number allows $layer"
        }
      }
    }
    close $file
  }
  if {$settings == 0} {
    lappend wrong "no set_routing_layers in $::flow_dir"
  }
  if {[llength $wrong] > 0} {
    return [list 0 [join $wrong "; "]]
  }
  return [list 1 "[join $found ", "], flow scripts allow nothing above $top_signal_layer"]
}

check utilization check_utilization
check "macro orientation" check_orientation
check "macro pins" check_macro_pins
check "macro halo" check_halo
check "column channel" check_channel
check "pin sides" check_pin_sides
check "scan flops" check_scan_flops
check "scan chains" check_chains
check "routing layers" check_layers

if {$failures > 0} {
  puts "FLOORPLAN FAIL ($failures failed)"
  exit 1
}
puts "FLOORPLAN PASS"
