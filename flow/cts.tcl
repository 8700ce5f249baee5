source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/4_place.odb
source $::env(FLOW_DIR)/constraints.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# one tie cell per constant pin
# Synthesis leaves one tie cell of each kind for the macros' unused and test pins and the
# reset pins of registers without a reset, and those two nets break the fanout limit.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# port buffers, so that the top sees one buffer's load and drive at every switching port
buffer_ports -inputs -outputs
detailed_placement
check_placement

# one copy of each clock gate for every cluster of its registers
source $::env(FLOW_DIR)/clone_gates.tcl
detailed_placement
check_placement

# clock trees
# The liberty fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks
# and the trunk from the north port down the column channel is buffered by distance.
# The trunk runs without a non-default rule, since repair_timing after the tree can stop
# on one (ODB-0445). Branch points are not kept off the macros: kept off, the tree joined
# north-band and central-band clusters on branches 900 um long, and clk_core spread over
# 0.54 ns at slow instead of 0.35.
repair_clock_inverters
set tree_options {}
if {$::env(LEVEL) eq "top"} {
  source $::env(FLOW_DIR)/top_clock.tcl
  set tree_options [list -clk_nets $tree_nets]
}

# The tree builder hangs clock gates and memories on a tree of their own, and with its
# default clusters a leaf at the top drove gate copies 700 um away. Within the registers'
# diameter the top's own registers spread over 0.63 ns instead of 0.85 after the tree, and
# the partition's clk_smp over 0.32 ns instead of 0.41.
lappend tree_options -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
clock_tree_synthesis {*}$tree_options -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -tree_buf $::env(CTS_TREE_BUFFER) -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -no_obstruction_aware -repair_clock_nets -apply_ndr none
estimate_parasitics -placement
detailed_placement
check_placement

# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_reports.tcl
if {$::env(LEVEL) eq "top"} {
  balance_top_clocks
}
report_stage cts_before_repair
write_db $::env(LEVEL_DIR)/5_1_tree.odb

# setup, then hold at both corners
# The macros' input hold times (about 1.0 ns at slow, 0.4 ns at fast) are met here with
# delay cells from the register side, since their clock pins are balanced with the registers.
repair_design
repair_timing -setup -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
detailed_placement
check_placement

global_connect
write_db $::env(LEVEL_DIR)/5_cts.odb

estimate_parasitics -placement
report_stage cts
