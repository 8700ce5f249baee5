source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
source $::env(FLOW_DIR)/eco_round.tcl
set level $::env(LEVEL_DIR)

read_db $level/7_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# gate pins of the stricter deck's markers
# The deck names each net by the gate shapes that it charges, in microns of the cell. The
# pins are the inputs, clock pins aside, of the cells under those shapes whose net is
# shared by all of them. A diode at such a pin is joined on Metal1, which the deck credits
# at every layer, where the kit's checker in OpenROAD has already credited the driver.
proc strict_pins {report} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set terms {}
  set markers 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![string match "FAIL net: *" $line]} continue
    if {![regexp {gate shapes? at (.*)$} $line -> points]} {
      error "antenna_strict: no gate shapes in: $line"
    }
    incr markers
    set under {}
    set shared {}
    set first 1
    foreach {- x y} [regexp -all -inline {\(([-0-9.]+), ([-0-9.]+)\)} $points] {
      set px [expr {round($x * $units)}]
      set py [expr {round($y * $units)}]
      set nets {}
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore] || [[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} continue
        set box [$inst getBBox]
        if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
        foreach term [$inst getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ne "CLOCK"} {
            lappend under $term
            lappend nets [[$term getNet] getName]
          }
        }
      }
      if {$first} {
        set shared [lsort -unique $nets]
        set first 0
      } else {
        set kept {}
        foreach net $shared {
          if {[lsearch -exact $nets $net] >= 0} {
            lappend kept $net
          }
        }
        set shared $kept
      }
    }
    set found 0
    foreach term $under {
      if {[lsearch -exact $shared [[$term getNet] getName]] >= 0} {
        lappend terms [$term getNet] $term
        incr found
      }
    }
    if {$found == 0} {
      error "antenna_strict: no input pin under the gate shapes of: $line"
    }
  }
  close $channel
  puts "antenna_strict: [expr {[llength $terms] / 2}] pins for $markers nets over the stricter deck's ratio"
  return $terms
}

set terms [strict_pins $::env(STRICT_REPORT)]
if {[llength $terms] == 0} {
  error "antenna_strict: the report names no net"
}

# a diode beside each of those pins, routed as in the ECO rounds
set before [net_snapshot]
remove_fillers
global_route -start_incremental
set locked [lock_placed]
place_diodes $terms
legalize_changed $locked
route_changed $before $level/reports/antenna_strict_drc.rpt
check_antennas -report_file $level/reports/antenna_strict_antennas.rpt
write_eco $level
