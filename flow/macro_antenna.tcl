# Memory input pins: OpenROAD's antenna check leaves out the metal that a memory already
# joins to its gate inside its own layout. The memory's LEF gives that share as
# ANTENNAMAXAREACAR, the ratio already used up inside (72.8 of 200 on some address
# pins), and the check counts only the wire that the router adds. A net into such a pin
# then reads 172 at routing while the gate sees 245 in the layout.
#
# Each memory input pin's gate area is set here, in the database only, to
#   gate * (1 - CAR / limit)
# so that a routed wire within the limit on that smaller gate keeps the whole net,
# memory metal included, within the limit on the real gate:
#   wire / (gate * (1 - CAR / limit)) <= limit  <=>  wire / gate + CAR <= limit.
# The limit is the smallest cumulative area ratio of the routing layers at and above the
# pin's layer. Values come from the kit's LEF of each memory, read as text; the check
# stops on a pin it cannot read or a CAR at or over the limit.

proc macro_antenna_limits {tech} {
  set limits {}
  set seen 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rule [$layer getDefaultAntennaRule]
    if {$rule eq "NULL" || $rule eq ""} {
      error "macro antennas: routing layer [$layer getName] has no antenna rule"
    }
    lappend limits [$layer getName] [$rule getCAR]
  }
  return $limits
}

proc macro_antenna_limit {limits layer_name} {
  set found 0
  set limit {}
  foreach {name car} $limits {
    if {$name eq $layer_name} { set found 1 }
    if {$found && $car > 0 && ($limit eq {} || $car < $limit)} { set limit $car }
  }
  if {!$found || $limit eq {}} {
    error "macro antennas: no cumulative area ratio at or above layer $layer_name"
  }
  return $limit
}

proc macro_antenna_read_lef {path} {
  if {![file readable $path]} {
    error "macro antennas: cannot read $path"
  }
  set f [open $path]
  set pins {}
  set pin {}
  set entries {}
  while {[gets $f line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set entries {}
      }
      END {
        if {$pin ne {} && [lindex $words 1] eq $pin} {
          if {[llength $entries]} { dict set pins $pin $entries }
          set pin {}
        }
      }
      ANTENNAGATEAREA - ANTENNAMAXAREACAR - ANTENNAMAXCUTCAR {
        if {$pin eq {}} continue
        if {[llength $words] != 5 || [lindex $words 2] ne "LAYER" || ![string is double -strict [lindex $words 1]]} {
          error "macro antennas: cannot parse '$line' in $path"
        }
        lappend entries [list [lindex $words 0] [lindex $words 1] [lindex $words 3]]
      }
    }
  }
  close $f
  return $pins
}

proc macro_antenna_adjust {} {
  set db [ord::get_db]
  set tech [$db getTech]
  set limits [macro_antenna_limits $tech]
  set total 0
  foreach macro $::env(MACROS) {
    set master [$db findMaster $macro]
    if {$master eq "NULL" || $master eq ""} {
      error "macro antennas: $macro is not in the database"
    }
    set pins [macro_antenna_read_lef $::env(SRAM_DIR)/lef/$macro.lef]
    set count 0
    set worst 0
    dict for {pin entries} $pins {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL" || $mterm eq ""} {
        error "macro antennas: $macro has no pin $pin in the database"
      }
      set gates {}
      set cars {}
      set cuts {}
      foreach entry $entries {
        lassign $entry kind value layer
        switch $kind {
          ANTENNAGATEAREA { dict set gates $layer $value }
          ANTENNAMAXAREACAR { dict set cars $layer $value }
          ANTENNAMAXCUTCAR { dict set cuts $layer $value }
        }
      }
      if {![dict size $gates]} continue
      set model [$mterm createDefaultAntennaModel]
      dict for {layer gate} $gates {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || $tech_layer eq ""} {
          error "macro antennas: $macro $pin names layer $layer, which the technology lacks"
        }
        set car [expr {[dict exists $cars $layer] ? [dict get $cars $layer] : 0.0}]
        set limit [macro_antenna_limit $limits $layer]
        if {$car >= $limit} {
          error "macro antennas: $macro $pin uses $car of $limit inside the memory"
        }
        $model addGateAreaEntry [expr {$gate * (1.0 - $car / $limit)}] $tech_layer
        set worst [expr {max($worst, $car)}]
      }
      dict for {layer car} $cars {
        $model addMaxAreaCAREntry $car [$tech findLayer $layer]
      }
      dict for {layer car} $cuts {
        $model addMaxCutCAREntry $car [$tech findLayer $layer]
      }
      incr count
    }
    if {!$count} {
      error "macro antennas: the LEF of $macro gives no gate area for any pin"
    }
    puts [format "macro antennas: %s, %d pins, largest ratio used inside %.1f" $macro $count $worst]
    incr total $count
  }
  return $total
}

if {$::env(MACROS) ne ""} {
  macro_antenna_adjust
}
