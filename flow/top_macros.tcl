set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc place_on_grid {name x y orientation} {
  set x [expr {$::core_x + round(($x - $::core_x) / 0.48) * 0.48}]
  set y [expr {$::core_y + floor(($y - $::core_y) / 3.78) * 3.78}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "placed %s at %.2f %.2f %s" $name $x $y $orientation]
}

# partitions in a row along the south edge, 30 um apart, at the plan's exact origins
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "brr_beam"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set x 20.0
foreach name $partitions {
  place_macro -macro_name $name -location [list $x 20.0] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + [[[$block findInst $name] getMaster] getWidth] / double($dbu) + 30.0}]
}

# the memory that a unit's wrapper holds
proc memory_of {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $unit.* [$inst getName]]} {
      return $inst
    }
  }
  error "no memory found under $unit"
}

# memories along the north edge, pins facing down to the logic below: the FIFO at the
# centre under the out_* pins, the coefficient memory to its west, the stagger memory east
set fifo [memory_of u_ofifo]
set coef [memory_of u_sched.u_coef]
set stagger [memory_of u_sched.u_stagger]
set channel 40.0
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
# a 40 um channel stays above the memories, because the out_* and tx_* pins on the north
# edge above them were reached only across the memories' Metal4 supply pins and grid, and
# detailed routing left about 60 shorts there
set top [expr {$die_top - 48.0}]
foreach memory {fifo coef stagger} {
  set inst [set $memory]
  set ${memory}_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set ${memory}_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}
set fifo_x [expr {$centre - $fifo_width / 2}]
place_on_grid [$fifo getName] $fifo_x [expr {$top - $fifo_height}] R0
place_on_grid [$coef getName] [expr {$fifo_x - $channel - $coef_width}] [expr {$top - $coef_height}] R0
place_on_grid [$stagger getName] [expr {$fifo_x + $fifo_width + $channel}] [expr {$top - $stagger_height}] R0

# rows stop 6 um short of every memory and partition
cut_rows -halo_width_x 6 -halo_width_y 6 -row_min_width 20

# retiming registers: those that drive a partition's inputs and those that take its outputs
# are placed by this script in a band just above that partition's north pins, in the order
# of the pins that they serve, and fixed there; fences (dbRegion) left the global placer
# unconverged and stopped the detailed placer's check, so the band is placed here instead
set row_orientation {}
foreach row [$block getRows] {
  dict set row_orientation [lindex [$row getOrigin] 1] [$row getOrient]
}
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set band_margin [expr {round(40.0 * $dbu)}]
foreach name $partitions {
  set inst [$block findInst $name]
  set flops {}
  set left [[$inst getBBox] xMax]
  set right [[$inst getBBox] xMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_name [[$iterm getMTerm] getName]
    if {![string match sch_* $pin_name] && ![string match ip_* $pin_name]} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![[$cell getMaster] isSequential]} continue
      set pin [[$other getMTerm] getName]
      if {($pin eq "Q" && [$iterm isInputSignal]) || ($pin eq "D" && [$iterm isOutputSignal])} {
        dict set flops [$cell getName] $pin_x
      }
    }
  }

  # columns of stacked flops, as many rows as the band's width asks for
  set order [lsort -integer -stride 2 -index 1 $flops]
  set count [expr {[llength $order] / 2}]
  set band_left [expr {$left - $band_margin}]
  set band_width [expr {$right - $left + 2 * $band_margin}]
  set flop_width [[[$block findInst [lindex $order 0]] getMaster] getWidth]
  set rows [expr {int(ceil(double($count) * $flop_width / $band_width))}]
  set core_bottom [$core yMin]
  set first_row [expr {$core_bottom + int(ceil(double([[$inst getBBox] yMax] + round(6.0 * $dbu) - $core_bottom) / $row_height)) * $row_height}]
  set index 0
  foreach {flop pin_x} $order {
    set cell [$block findInst $flop]
    set x [expr {$band_left + ($index / $rows) * $flop_width}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set y [expr {$first_row + ($index % $rows) * $row_height}]
    $cell setOrient [dict get $row_orientation $y]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    incr index
  }
  puts "$name: $count retiming registers in $rows rows above its north pins"
}
