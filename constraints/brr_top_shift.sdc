# clocks, every one at the 20 MHz shift rate; in test mode the clk_cfg gate passes every clk_core edge
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_smp -period 50.0 [get_ports clk_smp]
create_clock -name clk_fmt -period 50.0 [get_ports clk_fmt]

set_clock_uncertainty -setup 1.5 [get_clocks {clk_core clk_smp clk_fmt}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp clk_fmt}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# test mode opens the clock gates, clk_cfg's among them, and passes the
# reset pins straight through the synchronizers
set_case_analysis 1 [get_ports test_mode]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set smp [at_mean_arrival clk_smp]
set fmt [at_mean_arrival clk_fmt]

# sample side: beam buses, reset and the partitions' sample chains
set smp_inputs [get_ports {beam*_data[*] beam*_valid beam*_sof beam*_tag[*] rst_smp_n scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set smp_outputs [get_ports {beam*_ovf scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set_input_delay {*}$smp -max 30.0 $smp_inputs
set_input_delay {*}$smp -min 0.0 $smp_inputs
set_output_delay {*}$smp -max 30.0 $smp_outputs
set_output_delay {*}$smp -min 0.0 $smp_outputs

# formatter side: output stream, reset and chain 1
set fmt_inputs [get_ports {out_ready rst_fmt_n scan_in[1]}]
set fmt_outputs [get_ports {out_data[*] out_valid out_last scan_out[1]}]
set_input_delay {*}$fmt -max 30.0 $fmt_inputs
set_input_delay {*}$fmt -min 0.0 $fmt_inputs
set_output_delay {*}$fmt -max 30.0 $fmt_outputs
set_output_delay {*}$fmt -min 0.0 $fmt_outputs

# core side, with the register interface that shifts on clk_core in test mode
set core_inputs [get_ports {tx_event tx_first tx_tag[*] s_axi_awaddr[*] s_axi_araddr[*] s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] rst_core_n rst_cfg_n scan_en test_mode scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set core_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid s_axi_bresp[*] s_axi_rresp[*] s_axi_rdata[*] cfg_phase scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_input_delay {*}$core -max 30.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 30.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$smp -max 30.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$smp -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fmt -max 30.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fmt -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# the tester drives the three clocks from separate pins with no fixed phase, and no chain
# crosses between them, so the functional crossings keep only their bound
set_max_delay -ignore_clock_latency 9.523 -from [get_clocks clk_core] -to [get_clocks clk_smp]
# hold across the asynchronous crossing has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
# FIFO write side into the formatter domain
set_max_delay -ignore_clock_latency 9.523 -from [get_clocks clk_core] -to [get_clocks clk_fmt]
# hold across the asynchronous crossing has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fmt]
# FIFO read side back into the core domain
set_max_delay -ignore_clock_latency 9.523 -from [get_clocks clk_fmt] -to [get_clocks clk_core]
# hold across the asynchronous crossing has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_core]
