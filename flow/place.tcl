source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/3_pdn.odb
source $::env(FLOW_DIR)/constraints.tcl

# global placement
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
global_placement -density $::env(PLACE_DENSITY) {*}$::env(PLACE_MODES) {*}$::env(PLACE_OPTIONS)

source $::env(FLOW_DIR)/scan_stitch.tcl

# cells that the floorplan fixed held still through global placement; repair may resize
# them, and legalization then moves them a few sites at most
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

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

# repair and scan buffers join the supply nets
global_connect
write_db $::env(LEVEL_DIR)/4_place.odb

estimate_parasitics -placement
source $::env(FLOW_DIR)/reports.tcl
