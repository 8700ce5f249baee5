proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_database [setting TOP_DATABASE build/top/6_final.odb]
set partition_database [setting PARTITION_DATABASE build/beam/6_final.odb]
set partition_master brr_beam
set partition_count 4
set channel_limit 30.0
set utilization_limit 54.0
set failures 0

proc report {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc stop {name detail} {
  puts "FAIL $name: $detail"
  puts "CHANNELS FAIL (cannot run)"
  exit 2
}

proc load {file} {
  if {![file readable $file]} {
    stop database "$file cannot be read"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message]} {
    stop database "$file: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop database "$file holds no block"
  }
  return [$chip getBlock]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# partitions in the top
set top [load $top_database]
set die [$top getDieArea]
set placed {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![$inst isPlaced]} {
    report "placement" 0 "[$inst getName] is [$inst getPlacementStatus]"
    continue
  }
  set box [$inst getBBox]
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [$inst getOrient]]
}
set placed [lsort -integer -index 0 $placed]
if {[llength $placed] != $partition_count} {
  report "partitions" 0 "[llength $placed] placed $partition_master instances in [$top getName], expected $partition_count"
} else {
  report "partitions" 1 "[join [lmap entry $placed {lindex $entry 4}] {, }] placed in [$top getName]"
}

puts [format "%-10s %10s %10s %10s %10s %s" instance x y width height orientation]
foreach entry $placed {
  lassign $entry x0 y0 x1 y1 name orientation
  puts [format "%-10s %10.2f %10.2f %10.2f %10.2f %s" $name [microns $top $x0] [microns $top $y0] \
    [microns $top [expr {$x1 - $x0}]] [microns $top [expr {$y1 - $y0}]] $orientation]
}

# channels between neighbours in the row, west to east
set widths {}
set wrong {}
foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
  lassign $left -> left_y0 left_x1 left_y1 left_name
  lassign $right right_x0 right_y0 -> right_y1 right_name
  set width [microns $top [expr {$right_x0 - $left_x1}]]
  set shared [microns $top [expr {min($left_y1, $right_y1) - max($left_y0, $right_y0)}]]
  lappend widths [format "%s-%s %.2f um" $left_name $right_name $width]
  if {$shared <= 0} {
    lappend wrong "$left_name and $right_name are not side by side"
  } elseif {$width < 0} {
    lappend wrong [format "%s overlaps %s by %.2f um" $left_name $right_name [expr {-$width}]]
  } elseif {$width > $channel_limit} {
    lappend wrong [format "%s-%s is %.2f um wide" $left_name $right_name $width]
  }
}
if {[llength $placed] < 2} {
  report "channels" 0 "no two partitions to measure"
} else {
  set detail "[join $widths {, }], limit $channel_limit um"
  if {[llength $wrong] > 0} {
    set detail "[join $wrong {; }] ($detail)"
  }
  report "channels" [expr {[llength $wrong] == 0}] $detail
}

# distance to the die's edges
if {[llength $placed] > 0} {
  set west [microns $top [expr {[lindex $placed 0 0] - [$die xMin]}]]
  set east [microns $top [expr {[$die xMax] - [lindex $placed end 2]}]]
  set south [microns $top [expr {[tcl::mathfunc::min {*}[lmap entry $placed {lindex $entry 1}]] - [$die yMin]}]]
  set north [microns $top [expr {[$die yMax] - [tcl::mathfunc::max {*}[lmap entry $placed {lindex $entry 3}]]}]]
  report "die edges" [expr {min($west, $east, $south, $north) >= 0}] \
    [format "west %.2f um, east %.2f um, south %.2f um, north %.2f um (the strip above)" $west $east $south $north]
}

# partition utilization, counted as the floorplan check counts it. Fillers are left out, so
# that a routed database gives the figure of its placement.
set partition [load $partition_database]
set square [expr {double([$partition getDbUnitsPerMicron]) ** 2 * 1e6}]
set cell_area 0.0
set macro_area 0.0
set fillers 0
set unplaced 0
foreach inst [$partition getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fillers
  } elseif {[$master isCore]} {
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$partition getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  stop utilization "$partition_database has no core area"
}
set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.2f%% in %s (cells %.3f mm2, macros %.3f mm2, core %.3f mm2, %d fillers left out), limit %.0f%%" \
  $percent [$partition getName] [expr {$cell_area / $square}] [expr {$macro_area / $square}] \
  [expr {$core_area / $square}] $fillers $utilization_limit]
if {$unplaced > 0} {
  report "utilization" 0 "$unplaced cells unplaced; $detail"
} else {
  report "utilization" [expr {$percent <= $utilization_limit}] $detail
}

if {$failures > 0} {
  puts "CHANNELS FAIL ($failures failed)"
  exit 1
}
puts "CHANNELS PASS"
