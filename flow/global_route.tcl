source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/4_place.odb
source $::env(FLOW_DIR)/constraints.tcl

# in a partition every wire between the north band and the central band runs down the
# column channel, so Metal2 is derated less than its pin access alone would ask
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(TOP_LAYER) 0.15

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(LEVEL_DIR)/reports/global_route_congestion.rpt
write_db $::env(LEVEL_DIR)/5_global_route.odb

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/reports.tcl
