set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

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

# a column of pins on Metal3, four tracks apart, downwards from y
proc place_column {names x top} {
  set pitch 1.68
  set y [expr {round($top / 0.42) * 0.42}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.72 0.26} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# beam buses: each top pin straight below the partition pin that its net reaches
set south {}
foreach name [ports_matching {beam*}] {
  set target {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "brr_beam"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "port $name reaches no partition pin"
  }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_bottom] -pin_size {0.26 0.72} -force_to_die_boundary
  lappend south $name
}

# output stream above the FIFO, transmit events in the channel east of it
set fifo_box [[memory_of u_ofifo] getBBox]
set north_out [ports_matching {out_ready out_valid out_last out_data*}]
place_row $north_out [expr {([$fifo_box xMin] + [$fifo_box xMax]) / 2.0 / $dbu}] $die_top
set north_tx [ports_matching {tx_event tx_first tx_tag*}]
place_row $north_tx [expr {[$fifo_box xMax] / double($dbu) + 20.0}] $die_top

# register interface, clocks, resets and test on the west edge, level with the strip
set west [ports_matching {clk_core clk_smp clk_fmt rst_core_n rst_cfg_n rst_smp_n rst_fmt_n
  cfg_phase s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* test_mode scan_en scan_in* scan_out*}]
place_column $west $die_left [expr {$die_top - 120.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni [concat $south $north_out $north_tx $west]} {
    error "port [$bterm getName] has no side"
  }
}
