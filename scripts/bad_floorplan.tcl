set source $::env(DATABASE)
set copy $::env(BAD_DATABASE)
set fault $::env(FAULT)

read_db $source
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $wrapper.* [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $wrapper"
}

# the scan flop whose scan input a chain's net reaches, through buffers
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  error "chain breaks at [$net getName]"
}

proc chain_flop {index position} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$index\]] getNet]
  for {set step 0} {$step <= $position} {incr step} {
    set inst [next_in_chain $net]
    set net [[$inst findITerm Q] getNet]
  }
  return $inst
}

proc move_cell {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isSequential]} {
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      return [$inst getName]
    }
  }
}

switch $fault {
  rotated_macro {
    set inst [macro u_buf1]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
  north_beam_pin {
    set pin [[lindex [[$block findBTerm beam_data\[0\]] getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {[[$block getDieArea] yMax] / double($dbu)}]
    place_pin -pin_name beam_data\[0\] -layer Metal2 -location [list $x $y] -pin_size {0.26 0.72} \
      -force_to_die_boundary
  }
  broken_chain {
    set iterm [[chain_flop 0 100] findITerm SCD]
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block broken_scan_input]
  }
  crossed_chain {
    set core_flop [[chain_flop 0 100] findITerm SCD]
    set smp_flop [[chain_flop 1 100] findITerm SCD]
    set core_net [$core_flop getNet]
    set smp_net [$smp_flop getNet]
    $core_flop disconnect
    $smp_flop disconnect
    $core_flop connect $smp_net
    $smp_flop connect $core_net
  }
  plain_flop {
    set inst [chain_flop 0 100]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] $name]
    dict for {pin net} $nets {
      [$plain findITerm $pin] connect $net
    }
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
  }
  over_utilization {
    # rows in the lowest 180 um go, so the core loses about a tenth of its height,
    # enough to lift any utilization above 49% over the limit
    set floor [expr {[$core yMin] + 180 * $dbu}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] < $floor} {
        odb::dbRow_destroy $row
      }
    }
    $block setCoreArea [odb::new_Rect [$core xMin] $floor [$core xMax] [$core yMax]]
  }
  cell_in_channel {
    set left [[macro u_buf0] getBBox]
    set right [[macro u_buf1] getBBox]
    move_cell [expr {([$left xMax] + [$right xMin]) / 2.0}] [expr {([$left yMin] + [$left yMax]) / 2.0}]
  }
  cell_in_halo {
    set box [[macro u_buf2] getBBox]
    move_cell [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {[$box yMax] + 2 * $dbu}]
  }
  upper_layer {
    $block setMaxRoutingLayer [[[$db getTech] findLayer TopMetal1] getRoutingLevel]
  }
  macro_off_grid {
    set inst [macro u_buf2]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1}] $y
    $inst setPlacementStatus FIRM
  }
  macro_overlap {
    set inst [macro u_buf1]
    set neighbour [[macro u_buf0] getBBox]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$neighbour xMax] - 10 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
  open_supply {
    [[macro u_buf0] findITerm VDD!] disconnect
  }
  cut_straps {
    # the straps and vias over u_buf0 go, which leaves its Metal4 supply pins open
    set box [[macro u_buf0] getBBox]
    set cut 0
    foreach wire [[$block findNet VDD] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]
            && [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]} {
          odb::dbSBox_destroy $shape
          incr cut
        }
      }
    }
    puts "$cut shapes removed"
  }
  default {
    error "unknown fault $fault"
  }
}

file mkdir [file dirname $copy]
write_db $copy
puts "wrote $copy with fault $fault"
