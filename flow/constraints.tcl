read_sdc $::env(SDC_FILE)

# the scan enable and test mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports {scan_en test_mode}]

# both are static in every mode that sign-off times, and left free here they would be timed
# against every clock that their input delays name, across the asynchronous crossings too
set_false_path -from [get_ports {scan_en test_mode}]

source $::env(PLATFORM_DIR)/setRC.tcl
set clock_layers Metal2-$::env(TOP_LAYER)

# the top's clocks cross millimetres of the strip, so they keep to the thick upper layers,
# and placement estimates their wires on Metal5
if {[info exists ::env(CLOCK_LAYERS)] && $::env(CLOCK_LAYERS) ne ""} {
  set clock_layers $::env(CLOCK_LAYERS)
  set_wire_rc -clock -layer Metal5
}
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock $clock_layers

# the flow's own slew bound, tighter than the library's, so that repair buffers long
# high-fanout nets such as the reset tree with strong cells
if {[info exists ::env(FLOW_MAX_SLEW)] && $::env(FLOW_MAX_SLEW) ne ""} {
  set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
}
