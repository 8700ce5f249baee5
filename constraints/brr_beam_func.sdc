# clocks
create_clock -name clk_core -period 9.523 [get_ports clk_core]
create_clock -name clk_smp -period 12.5 [get_ports clk_smp]

set_clock_uncertainty -setup 0.286 [get_clocks clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# functional mode holds the test mode low, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set smp [at_mean_arrival clk_smp]

# beam bus, south edge: 4.4 ns from the top pin to the input register, 0.5 ns of it spent on the top
set beam_inputs [get_ports {beam_data[*] beam_valid beam_sof beam_tag[*]}]
set_input_delay {*}$smp -max 8.6 $beam_inputs
set_input_delay {*}$smp -min 0.0 $beam_inputs
set_output_delay {*}$smp -max 8.6 [get_ports beam_ovf]
set_output_delay {*}$smp -min 0.0 [get_ports beam_ovf]

# scheduler, merge and status ports, north edge: 40% of the period inside
set core_inputs [get_ports {sch_* rst_core_n scan_en test_mode scan_in[0]}]
set core_outputs [get_ports {ip_* st_* scan_out[0]}]
set_input_delay {*}$core -max 5.714 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 5.714 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# sample side of the north edge
set_input_delay {*}$smp -max 7.5 [get_ports {rst_smp_n scan_in[1]}]
set_input_delay {*}$smp -min 0.0 [get_ports {rst_smp_n scan_in[1]}]
set_input_delay {*}$smp -max 7.5 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$smp -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$smp -max 7.5 [get_ports {scan_out[1]}]
set_output_delay {*}$smp -min 0.0 [get_ports {scan_out[1]}]

# clk_core and clk_smp are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a register that a synchronized flag qualifies, so it is only bounded
# to one clk_core period and has no hold check.
set_max_delay -ignore_clock_latency 9.523 -from [get_clocks clk_core] -to [get_clocks clk_smp]
# hold across the asynchronous crossing has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
# same bound for the return direction (completion counts, clear handshake)
set_max_delay -ignore_clock_latency 9.523 -from [get_clocks clk_smp] -to [get_clocks clk_core]
# hold across the asynchronous crossing has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
