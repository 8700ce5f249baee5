read_sdc $::env(SDC_FILE)

# the scan enable and test mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports {scan_en test_mode}]

# both are static in every mode that sign-off times, and left free here they would be timed
# against every clock that their input delays name, across the asynchronous crossings too
set_false_path -from [get_ports {scan_en test_mode}]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-$::env(TOP_LAYER) -clock Metal2-$::env(TOP_LAYER)
