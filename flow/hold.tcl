source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
read_db $::env(LEVEL_DIR)/$::env(HOLD_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# hold at one corner, in a session that loads that corner alone
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
detailed_placement
check_placement
global_connect
write_db $::env(LEVEL_DIR)/$::env(HOLD_DB)

estimate_parasitics -placement
report_stage $::env(STAGE)
