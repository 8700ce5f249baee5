source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/2_floorplan.odb

# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/$::env(LEVEL)_pdn.tcl

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(LEVEL_DIR)/3_pdn.odb
