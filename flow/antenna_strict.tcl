source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
source $::env(FLOW_DIR)/eco_round.tcl
set level $::env(LEVEL_DIR)

read_db $level/7_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# nets of the stricter deck's markers
# The deck names each net by the gate shapes that it charges, in microns of the cell. The
# net is the one input net shared by the cells under all of those shapes.
proc strict_targets {report} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set targets {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![string match "FAIL net: *" $line]} continue
    if {![regexp {gate shapes? at (.*)$} $line -> points]} {
      error "antenna_strict: no gate shapes in: $line"
    }
    set common {}
    set first 1
    foreach {- x y} [regexp -all -inline {\(([-0-9.]+), ([-0-9.]+)\)} $points] {
      set px [expr {round($x * $units)}]
      set py [expr {round($y * $units)}]
      set nets {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        set box [$inst getBBox]
        if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
        foreach term [$inst getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [[$term getNet] getName]
          }
        }
      }
      if {$first} {
        set common [lsort -unique $nets]
        set first 0
      } else {
        set kept {}
        foreach net $common {
          if {[lsearch -exact $nets $net] >= 0} {
            lappend kept $net
          }
        }
        set common $kept
      }
    }
    if {[llength $common] != 1} {
      error "antenna_strict: [llength $common] nets under the gate shapes of: $line"
    }
    set net [$block findNet [lindex $common 0]]
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend targets [list [$net getName] [$term getName]]
        break
      }
    }
  }
  close $channel
  puts "antenna_strict: [llength $targets] nets over the stricter deck's ratio"
  return $targets
}

set targets [strict_targets $::env(STRICT_REPORT)]
if {[llength $targets] == 0} {
  error "antenna_strict: the report names no net"
}

# a diode beside every gate input of each net, routed as in the ECO rounds
set before [net_snapshot]
remove_fillers
global_route -start_incremental
set locked [lock_placed]
add_diodes $targets
legalize_changed $locked
route_changed $before $level/reports/antenna_strict_drc.rpt
check_antennas -report_file $level/reports/antenna_strict_antennas.rpt
write_eco $level
