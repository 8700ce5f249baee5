# clocks, every one at the 20 MHz shift rate
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_smp -period 50.0 [get_ports clk_smp]

set_clock_uncertainty -setup 1.5 [get_clocks {clk_core clk_smp}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# test mode forces the clock gates open
set_case_analysis 1 [get_ports test_mode]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set smp [at_mean_arrival clk_smp]

# sample side: beam bus on the south edge, reset and scan chain 1 on the north edge
set smp_inputs [get_ports {beam_data[*] beam_valid beam_sof beam_tag[*] rst_smp_n scan_in[1]}]
set smp_outputs [get_ports {beam_ovf scan_out[1]}]
set_input_delay {*}$smp -max 30.0 $smp_inputs
set_input_delay {*}$smp -min 0.0 $smp_inputs
set_output_delay {*}$smp -max 30.0 $smp_outputs
set_output_delay {*}$smp -min 0.0 $smp_outputs

# core side, north edge
set core_inputs [get_ports {sch_* rst_core_n scan_en test_mode scan_in[0]}]
set core_outputs [get_ports {ip_* st_* scan_out[0]}]
set_input_delay {*}$core -max 30.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 30.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# scan enable and test mode reach both domains; the sample side is added after the core
# side, since a delay with a reference pin can only be added to, never replaced
set_input_delay {*}$smp -max 30.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$smp -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# the tester drives clk_core and clk_smp from separate pins with no fixed phase, and no
# chain crosses between them, so the functional crossings keep only their bound
set_max_delay -ignore_clock_latency 9.523 -from [get_clocks clk_core] -to [get_clocks clk_smp]
# hold across the asynchronous crossing has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
# sch_enable is a level from the top's clk_core into a synchronizer on clk_smp, and its
# input delay here is a share of the shift period, so its bound is one shift period
set_max_delay -ignore_clock_latency 50.0 -from [get_ports sch_enable] -to [get_clocks clk_smp]
# same bound for the return direction
set_max_delay -ignore_clock_latency 9.523 -from [get_clocks clk_smp] -to [get_clocks clk_core]
# hold across the asynchronous crossing has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
