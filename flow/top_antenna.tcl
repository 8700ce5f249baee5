# Antenna ECO of the top on its routed database. Detailed routing left a few nets over the
# antenna ratio, and the flow's post-route repair round did not finish at the top. Here a
# diode goes beside each gate pin that the check reports, the nets are routed again alone,
# and the check runs once more; what is left stays in the report.
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
set level $::env(LEVEL_DIR)

read_db $level/7_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set block [ord::get_db_block]

# the violating pins, from the check's own report
check_antennas -report_file $level/reports/antenna_before.rpt
set targets {}
set net ""
set pin ""
set fh [open $level/reports/antenna_before.rpt]
while {[gets $fh line] >= 0} {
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
close $fh
puts "antenna: [llength $targets] violating pins"

remove_fillers
global_route -start_incremental
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set nets {}
set count 0
foreach target $targets {
  lassign $target net_name pin_name
  set dbnet [$block findNet $net_name]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$dbnet eq "NULL" || $inst eq "NULL"} {
    error "antenna report names $net_name at $pin_name, which the database does not hold"
  }
  set term [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set box [$term getBBox]
  set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$count]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $dbnet
  if {[lsearch -exact $nets $dbnet] < 0} {
    lappend nets $dbnet
  }
  incr count
}
detailed_placement
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach dbnet $nets {
  if {[$dbnet getWire] ne "NULL"} {
    odb::dbWire_destroy [$dbnet getWire]
  }
}
puts "antenna: $count diodes on [llength $nets] nets"
global_route -end_incremental
detailed_route -output_drc $level/reports/antenna_drc.rpt -verbose 1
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
report_stage $::env(STAGE)
