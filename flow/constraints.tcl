read_sdc $::env(SDC_FILE)

# the scan enable and test mode stay free in the flow, so that shift paths get hold repair
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
