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

# hold repair, and design and setup repair where asked for
remove_fillers
global_route -start_incremental
set locked [lock_placed]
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

route_changed $before $level/reports/eco_drc.rpt

# the new cells' wires can break the antenna rule
# Three rounds left one net of the clock-gated partition 1.8 times over the ratio, since
# the last round's routing drew a new long Metal2 run, so up to six are allowed.
antenna_rounds $level $::env(STAGE) 6
check_antennas -report_file $level/reports/eco_antennas.rpt
write_eco $level
report_stage $::env(STAGE)
