source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/$::env(ABSTRACT_DB)

# the model's arcs must start at the block's own pins, so the SDC's outside driver, which
# the model would count into every arc, is not applied in this session
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# a routed partition is timed with its tree and its extracted wires
set routed [expr {[string match 6_* $::env(ABSTRACT_DB)] || [string match 7_* $::env(ABSTRACT_DB)]}]
if {$routed} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/constraints.tcl
if {$routed} {
  read_spef $::env(LEVEL_DIR)/[file rootname $::env(ABSTRACT_DB)].spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) \
  $::env(LEVEL_DIR)/$::env(DESIGN)_$::env(CORNER).lib
