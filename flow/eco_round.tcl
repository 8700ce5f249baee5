# steps shared by the repair rounds on a routed database (flow/eco.tcl, flow/top_repair.tcl)

set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# Each round times the database with sign-off's own extraction of it, from a run of
# 'signoff run --only parasitics' on that database, so that the margin that the round sets
# is the margin that sign-off reads. A missing or older file stops the round.
proc read_signoff_parasitics {database} {
  foreach corner $::corners {
    set spef $::env(ECO_PARASITICS)/parasitics/[dict get $::signoff_corners $corner].spef
    if {![file exists $spef]} {
      error "eco: sign-off extraction $spef is missing"
    }
    if {[file mtime $spef] < [file mtime $database]} {
      error "eco: sign-off extraction $spef is older than $database"
    }
    read_spef -corner $corner $spef
  }
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  return [lsort $pins]
}

proc net_snapshot {} {
  set before {}
  foreach net [[ord::get_db_block] getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  return $before
}

# Placed cells are locked while the round edits, so that legalisation moves only what the
# round adds. Each locked cell is returned with its master, so that a cell resized since is
# freed again before legalisation, because a larger cell would otherwise overlap its
# neighbours.
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst [[$inst getMaster] getName]
    }
  }
  return $locked
}

proc legalize_changed {locked} {
  set resized 0
  foreach {inst master} $locked {
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  puts "eco: $resized resized cells legalised with the new ones"
  detailed_placement
  foreach {inst master} $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# the wires of nets whose pins changed are taken up, for the router to lay again
proc destroy_changed_wires {before} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: $changed nets changed"
}

# An incremental global route may end with congestion, which detailed routing clears: the
# top's 231 port buffers and clock-pin buffers once left it over capacity.
proc route_changed {before drc_report} {
  destroy_changed_wires $before
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
}

# fill, the database and its netlist, and the flow's own extraction for the stage report
proc write_eco {level} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $level/7_eco.odb
  write_def $level/7_eco.def
  write_verilog $level/7_eco.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $level/7_eco.spef
  foreach corner $::corners {
    read_spef -corner $corner $level/7_eco.spef
  }
}

# antenna violations, read before any wire is taken up
proc antenna_targets {report} {
  check_antennas -report_file $report
  set targets {}
  set net ""
  set pin ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna report: a violation outside a net and pin: $line"
      }
      if {[lsearch -exact $targets [list $net $pin]] < 0} {
        lappend targets [list $net $pin]
      }
    }
  }
  close $channel
  puts "eco: [llength $targets] pins over the antenna ratio in [file tail $report]"
  return $targets
}

# A diode goes beside every gate input of a net over the ratio: once the net is routed
# again the worst ratio can move to another of its inputs, since the router may join a
# diode to the net above the layer that collects the charge. An input still over the ratio
# in a later round gets one more diode.
set diodes 0
set diode_pins {}
proc add_diodes {targets} {
  global diode_pins
  set block [ord::get_db_block]
  set terms {}
  foreach target $targets {
    lassign $target net_name pin_name
    set net [$block findNet $net_name]
    set term [$block findITerm $pin_name]
    if {$net eq "NULL" || $term eq "NULL"} {
      error "antenna report names $net_name at $pin_name, which the database does not hold"
    }
    lappend terms $net $term
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$other isInputSignal] && [$master isCore] && [$master getName] ne $::env(ANTENNA_CELL)
          && [lsearch -exact $diode_pins [$other getName]] < 0} {
        lappend terms $net $other
      }
    }
  }
  set placed [place_diodes $terms]
  puts "eco: [llength $placed] diodes for [llength $targets] pins over the ratio"
}

# a diode at each pin of a list of nets and pins, once for each pin
proc place_diodes {terms} {
  global diodes diode_pins
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set placed {}
  foreach {net term} $terms {
    if {[lsearch -exact $placed [$term getName]] >= 0} continue
    lappend placed [$term getName]
    lappend diode_pins [$term getName]
    set box [$term getBBox]
    while {[$block findInst eco_antenna_diode_$diodes] ne "NULL"} {
      incr diodes
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$diodes]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
  return $placed
}

# rounds of diodes and routing while inputs stay over the antenna ratio
proc antenna_rounds {level stage rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set targets [antenna_targets $level/reports/antenna_round$round.rpt]
    if {[llength $targets] == 0} break
    global_route -start_incremental
    set before [net_snapshot]
    set locked [lock_placed]
    add_diodes $targets
    legalize_changed $locked
    route_changed $before $level/reports/${stage}_drc$round.rpt
  }
}
