source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
set level $::env(LEVEL_DIR)

if {$::env(STAGE) eq "grt"} {
  read_db $level/5_cts.odb
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/constraints.tcl
  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

  # memory input pins count their memory's own metal from here on, in this and every
  # later stage, which read this database
  source $::env(FLOW_DIR)/macro_antenna.tcl

  if {$::env(BLOCKS) ne ""} {
    source $::env(FLOW_DIR)/block_diodes.tcl
  }

  # the adjustments that left the placed design without overflow
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-$::env(TOP_LAYER) 0.15

  pin_access
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $level/reports/grt_congestion.rpt

  # repair against global-route parasitics, which load the clock tree more than placement did
  # Slew and capacitance keep a margin, since routed nets come out longer than their
  # global routes and diodes add load.
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  repair_timing -setup -repair_tns 100 -max_passes 200
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $level/reports/grt_repair_congestion.rpt

  # antennas, with a margin on the ratio since detailed routing lengthens some nets
  repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement

  # diodes and jumpers move slew and hold at the macro inputs, so both are repaired once
  # more on the final global routes
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $level/reports/grt_hold_congestion.rpt
  check_antennas -report_file $level/reports/grt_antennas.rpt

  # filler without decap, placed before detailed routing so that it is routed around
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $level/6_grt.odb

  estimate_parasitics -global_routing
  report_stage grt
  exit
}

read_db $level/6_grt.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl

# detailed routing, within the layers that constraints.tcl sets
set route_options [list -output_drc $level/reports/route_drc.rpt -output_maze $level/logs/route_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# antennas left by detailed routing: the filler gives way to diodes, and the router then
# mends only the nets that changed
# At the top a round had written nothing after 45 minutes on one thread, so the top's
# rounds are set to none there and what is left stays in the antenna report.
set round 0
while {[check_antennas] > 0 && $round < $::env(ANTENNA_ROUNDS)} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $level/reports/route_antennas.rpt
write_db $level/6_route.odb

global_connect
write_db $level/6_final.odb
write_def $level/6_final.def
write_verilog $level/6_final.v

# the database and DEF are written first, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level/6_final.spef
foreach corner $::corners {
  read_spef -corner $corner $level/6_final.spef
}
report_stage route
