source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/$::env(ABSTRACT_DB)

# routed, so the abstract's obstructions come from the wiring itself
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN).lef
