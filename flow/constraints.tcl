read_sdc $::env(SDC_FILE)

# the scan enable and test mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports {scan_en test_mode}]

# both are static in every mode that sign-off times, and left free here they would be timed
# against every clock that their input delays name, across the asynchronous crossings too
set_false_path -from [get_ports {scan_en test_mode}]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal2-$::env(TOP_LAYER)

# the flow's own slew bound, tighter than the library's, so that repair buffers long
# high-fanout nets such as the reset tree with strong cells
if {[info exists ::env(FLOW_MAX_SLEW)] && $::env(FLOW_MAX_SLEW) ne ""} {
  set_max_transition $::env(FLOW_MAX_SLEW) [current_design]
}
