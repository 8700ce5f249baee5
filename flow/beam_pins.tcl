set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ports matching the patterns, in pattern order and by bit within a bus
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach name $names {
      if {[string match $pattern $name] && $name ni $found} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        lappend group [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $group]] {
      lappend found [lindex $entry 2]
    }
  }
  return $found
}

# a row of pins on Metal2, four tracks apart, centred on x
proc place_row {names center y} {
  set pitch 1.92
  set x [expr {round(($center - ([llength $names] - 1) * $pitch / 2) / 0.48) * 0.48}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.26 0.72} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# beam bus on the south edge, below the input registers at the foot of the channel
set south [ports_matching {beam_data* beam_valid beam_sof beam_tag* beam_ovf}]
place_row $south $::channel_center [expr {[$die yMin] / double($dbu)}]

# north edge over the channel: scheduler inputs, then clocks, resets and test, then
# the merge and status outputs
set north [ports_matching {sch_* clk_core rst_core_n clk_smp rst_smp_n scan_en test_mode scan_in* scan_out* ip_* st_*}]
place_row $north $::channel_center [expr {[$die yMax] / double($dbu)}]

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni [concat $south $north]} {
    error "port [$bterm getName] has no side"
  }
}

# the bands hold only the port registers: soft blockages cover each band but for a
# window 50 um deep over its row of pins, so the rest of the logic stays in the central band
set core [$block getCoreArea]
set macro_bottom [$core yMax]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set depth [expr {50 * $dbu}]
set margin [expr {40 * $dbu}]
foreach {names band_bottom band_top open_bottom open_top} [list \
    $south [$core yMin] $macro_bottom [$core yMin] [expr {[$core yMin] + $depth}] \
    $north $macro_top [$core yMax] [expr {[$core yMax] - $depth}] [$core yMax]] {
  set left [$core xMax]
  set right [$core xMin]
  foreach name $names {
    set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set left [expr {min($left, [$pin xMin] - $margin)}]
    set right [expr {max($right, [$pin xMax] + $margin)}]
  }
  [odb::dbBlockage_create $block [$core xMin] $band_bottom $left $band_top] setSoft
  [odb::dbBlockage_create $block $right $band_bottom [$core xMax] $band_top] setSoft
  if {$open_bottom > $band_bottom} {
    [odb::dbBlockage_create $block $left $band_bottom $right $open_bottom] setSoft
  } else {
    [odb::dbBlockage_create $block $left $open_top $right $band_top] setSoft
  }
}
