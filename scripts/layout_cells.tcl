proc stop {detail} {
  puts "FAIL inputs: $detail"
  exit 2
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  stop "DATABASE is not set to a readable database"
}
set database [odb::dbDatabase_create]
if {[catch {odb::read_db $database $::env(DATABASE)} message]} {
  stop "$::env(DATABASE): $message"
}
set chip [$database getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
  stop "$::env(DATABASE) holds no block"
}
set block [$chip getBlock]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set square [expr {$microns ** 2}]

# bands given as name, lower and upper y (um), the rest counted as other
set bands {}
if {[info exists ::env(BANDS)]} {
  set bands $::env(BANDS)
  if {[llength $bands] % 3 != 0} {
    stop "BANDS must hold name, lower and upper y for each band: $bands"
  }
}
proc band {y} {
  foreach {name low high} $::bands {
    if {$y >= $low && $y < $high} {
      return $name
    }
  }
  return other
}
foreach {name low high} [concat $bands {other 0 0}] {
  set band_rows($name) 0.0
  set band_cells($name) 0.0
}

# kind of every instance by its master
set kinds {logic register buffer inverter delay tie antenna decap filler block}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set unknown {}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* $name]} {
    set kind filler
  } elseif {[string match sg13g2_decap* $name]} {
    set kind decap
  } elseif {[string match sg13g2_antenna* $name]} {
    set kind antenna
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } elseif {[string match sg13g2_dlygate* $name]} {
    set kind delay
  } elseif {[string match sg13g2_buf* $name]} {
    set kind buffer
  } elseif {[string match sg13g2_inv* $name]} {
    set kind inverter
  } elseif {![string match sg13g2_* $name]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind logic
  }
  incr count($kind)
  set cell [expr {double([$master getWidth]) * [$master getHeight] / $square}]
  set area($kind) [expr {$area($kind) + $cell}]
  if {$kind ni {decap filler block}} {
    set y [expr {[[$inst getBBox] yMin] / $microns}]
    set band_cells([band $y]) [expr {$band_cells([band $y]) + $cell}]
  }
}

puts "[$block getName] in $::env(DATABASE)"
puts [format "%-10s %8s %14s" kind cells "area (um2)"]
set cells 0
set cell_area 0.0
set listed 0
foreach kind $kinds {
  puts [format "%-10s %8d %14.1f" $kind $count($kind) $area($kind)]
  incr listed $count($kind)
  if {$kind ni {decap filler block}} {
    incr cells $count($kind)
    set cell_area [expr {$cell_area + $area($kind)}]
  }
}
puts [format "%-10s %8d %14.1f" cells $cells $cell_area]

set core [$block getCoreArea]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area_of_row [expr {double([$box dx]) * [$box dy] / $square}]
  set row_area [expr {$row_area + $area_of_row}]
  set name [band [expr {[$box yMin] / $microns}]]
  set band_rows($name) [expr {$band_rows($name) + $area_of_row}]
}
puts [format "core %.4f mm2, rows %.4f mm2, blocks %.4f mm2, cells %.4f mm2" \
  [expr {double([$core dx]) * [$core dy] / $square / 1e6}] [expr {$row_area / 1e6}] \
  [expr {$area(block) / 1e6}] [expr {$cell_area / 1e6}]]
if {[llength $bands] > 0} {
  foreach {name low high} [concat $bands {other {} {}}] {
    puts [format "band %-8s rows %.4f mm2, cells %.4f mm2" $name [expr {$band_rows($name) / 1e6}] \
      [expr {$band_cells($name) / 1e6}]]
  }
}

set failed 0
if {[llength $unknown] > 0} {
  puts "FAIL masters: [llength $unknown] instances of no known kind: [join [lrange $unknown 0 9] {, }]"
  set failed 1
}
if {$count(register) == 0} {
  puts "FAIL registers: no master is marked sequential, so registers cannot be told from logic"
  set failed 1
}
set banded 0.0
foreach name [array names band_cells] {
  set banded [expr {$banded + $band_cells($name)}]
}
if {abs($banded - $cell_area) > 0.01} {
  puts [format "FAIL totals: %.1f um2 of cells in the bands, %.1f um2 in all" $banded $cell_area]
  set failed 1
}
if {$listed + [llength $unknown] != $instances} {
  puts "FAIL totals: $instances instances, $listed counted by kind and [llength $unknown] unknown"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS layout cells: $cells cells, fillers, decoupling cells and blocks aside, of $instances instances"
