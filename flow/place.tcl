source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/3_pdn.odb
source $::env(FLOW_DIR)/constraints.tcl

# global placement
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
global_placement -density $::env(PLACE_DENSITY) -routability_driven {*}$::env(PLACE_TIMING)

source $::env(FLOW_DIR)/scan_stitch.tcl

# electrical repair, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# setup repair at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 200
detailed_placement
check_placement
write_db $::env(LEVEL_DIR)/4_place.odb

estimate_parasitics -placement
source $::env(FLOW_DIR)/reports.tcl
