source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
source $::env(FLOW_DIR)/eco_round.tcl
set level $::env(LEVEL_DIR)

read_db $level/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
read_signoff_parasitics $level/$::env(ECO_INPUT).odb
set before [net_snapshot]

# Where asked for, each memory input pin whose slew on sign-off's extraction exceeds
# ECO_MACRO_SLEW gets its driver one size up (repair_design, which times the changed nets on
# the router's estimate, leaves them). Only buffers and inverters are resized, and the nets
# of each resized cell are returned, so that their wires are laid again.
proc upsize_macro_drivers {target} {
  set resized 0
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $target} { continue }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> base size]} { continue }
        set bigger ${base}_[expr {2 * $size}]
        if {[llength [get_lib_cells -quiet $bigger]] == 0} { continue }
        replace_cell $cell [lindex [get_lib_cells $bigger] 0]
        foreach net [get_nets -of_objects [get_pins -of_objects $cell]] {
          lappend nets [get_full_name $net]
        }
        puts "eco: [get_full_name $pin] slew $slew ns, [get_full_name $cell] $master to $bigger"
        incr resized
      }
    }
  }
  puts "eco: $resized memory input drivers resized"
  return [lsort -unique $nets]
}

# hold repair, and design and setup repair where asked for
remove_fillers
global_route -start_incremental
set locked [lock_placed]
set resized_nets {}
if {[info exists ::env(ECO_MACRO_SLEW)]} {
  set resized_nets [upsize_macro_drivers $::env(ECO_MACRO_SLEW)]
}
# slew and capacitance on sign-off's extraction, where asked for, to a margin in percent
if {[info exists ::env(ECO_DESIGN_MARGIN)]} {
  repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
}
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
legalize_changed $locked
foreach name $resized_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

route_changed $before $level/reports/eco_drc.rpt

# the new cells' wires can break the antenna rule
# Three rounds left one net of the clock-gated partition 1.8 times over the ratio, since
# the last round's routing drew a new long Metal2 run, so up to six are allowed.
antenna_rounds $level $::env(STAGE) 6
check_antennas -report_file $level/reports/eco_antennas.rpt
write_eco $level
report_stage $::env(STAGE)
