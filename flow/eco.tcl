source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
set level $::env(LEVEL_DIR)

read_db $level/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
foreach corner $::corners {
  read_spef -corner $corner $level/$::env(ECO_INPUT).spef
}

# pins of every net before the repair, so that the changed nets alone are routed again
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# hold repair against the extracted wires, and setup repair where asked for
# Sign-off's own extraction read hold at the fast corner about 20 ps worse than this one on
# the macro address inputs, so the margin covers that.
remove_fillers
global_route -start_incremental
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  repair_timing -setup -repair_tns 100 -max_passes 200
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
detailed_placement
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of the nets whose pins changed are taken up, and the router lays them again
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental
detailed_route -output_drc $level/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $level/reports/eco_antennas.rpt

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
report_stage eco
