# clocks
create_clock -name clk_core -period 9.523 [get_ports clk_core]
create_clock -name clk_smp -period 12.5 [get_ports clk_smp]
create_clock -name clk_fmt -period 10.0 [get_ports clk_fmt]

# clk_cfg is clk_core behind a clock gate that opens on alternate cycles. Its source is the
# gate's own clock pin, so that its latency follows the clock path alone and not the
# enable's register.
create_generated_clock -name clk_cfg -source [get_pins u_clkrst.u_cfg_gate.u_gate/CLK] -master_clock clk_core -edges {1 2 5} \
  [get_pins u_clkrst.u_cfg_gate.u_gate/GCLK]

set_clock_uncertainty -setup 0.286 [get_clocks clk_core]
set_clock_uncertainty -setup 0.572 [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.375 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fmt]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg clk_smp clk_fmt}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# functional mode holds the test mode low: the clock gates follow their enables and the
# reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set smp [at_mean_arrival clk_smp]
set fmt [at_mean_arrival clk_fmt]

# beam buses, south edge
set beam_inputs [get_ports {beam*_data[*] beam*_valid beam*_sof beam*_tag[*]}]
set_input_delay {*}$smp -max 8.1 $beam_inputs
set_input_delay {*}$smp -min 0.0 $beam_inputs
set_output_delay {*}$smp -max 8.1 [get_ports beam*_ovf]
set_output_delay {*}$smp -min 0.0 [get_ports beam*_ovf]

# output stream, north edge
set_input_delay {*}$fmt -max 4.5 [get_ports out_ready]
set_input_delay {*}$fmt -min 0.0 [get_ports out_ready]
set_output_delay {*}$fmt -max 4.5 [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$fmt -min 0.0 [get_ports {out_data[*] out_valid out_last}]

# transmit events, north edge
set_input_delay {*}$core -max 3.8 [get_ports {tx_event tx_first tx_tag[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {tx_event tx_first tx_tag[*]}]

# register interface, west edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_araddr[*] s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready s_axi_wdata[*] s_axi_wstrb[*]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid s_axi_bresp[*] s_axi_rresp[*] s_axi_rdata[*]}]
set_input_delay {*}$cfg -max 7.6 $axi_inputs
set_input_delay {*}$cfg -min 0.0 $axi_inputs
set_output_delay {*}$cfg -max 7.6 $axi_outputs
set_output_delay {*}$cfg -min 0.0 $axi_outputs
set_output_delay {*}$core -max 3.81 [get_ports cfg_phase]
set_output_delay {*}$core -min 0.0 [get_ports cfg_phase]

# resets, west edge. Each asserts and releases with no relation to any clock, and in this
# mode reaches only the asynchronous reset pins of its own two-flop synchronizer, so the
# wire is bounded to one period of the synchronizer's clock and has no hold check.
set_max_delay -ignore_clock_latency 9.523 -from [get_ports {rst_core_n rst_cfg_n}]
# release is asynchronous at the pin, see the bound above
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
# sample reset into its clk_smp synchronizer, bounded as above
set_max_delay -ignore_clock_latency 12.5 -from [get_ports rst_smp_n]
# release is asynchronous at the pin, see the bound above
set_false_path -hold -from [get_ports rst_smp_n]
# formatter reset into its clk_fmt synchronizer, bounded as above
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_fmt_n]
# release is asynchronous at the pin, see the bound above
set_false_path -hold -from [get_ports rst_fmt_n]

# scan, west edge: chains 0, 2, 4, 6 and 8 on clk_core, 1 on clk_fmt, 3, 5, 7 and 9 on clk_smp
set core_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_en test_mode}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_input_delay {*}$core -max 3.81 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.81 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fmt -max 4.0 [get_ports {scan_in[1]}]
set_input_delay {*}$fmt -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$fmt -max 4.0 [get_ports {scan_out[1]}]
set_output_delay {*}$fmt -min 0.0 [get_ports {scan_out[1]}]
set smp_scan_in [get_ports {scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set smp_scan_out [get_ports {scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set_input_delay {*}$smp -max 5.0 $smp_scan_in
set_input_delay {*}$smp -min 0.0 $smp_scan_in
set_output_delay {*}$smp -max 5.0 $smp_scan_out
set_output_delay {*}$smp -min 0.0 $smp_scan_out
# chain inputs and outputs run between the west pins and flops anywhere on the die, the
# partitions' north ports among them; the interface specification defines scan_out only
# with test_mode and scan_en high, and with scan_en held low here every scan flop takes its
# functional input, so these values are sampled only while shifting, which the shift mode
# times at 50 ns
set_false_path -setup -to [get_ports scan_out*]
# chain inputs, see above; the partitions' views keep their shift arcs, so without this the
# paths would be timed into them at 105 MHz
set_false_path -setup -from [get_ports scan_in*]
set_input_delay {*}$smp -max 5.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$smp -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fmt -max 4.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fmt -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# clk_smp and clk_fmt are asynchronous to clk_core. Every path between them ends in a
# two-flop synchronizer or in a register that a synchronized flag qualifies (Gray
# pointers, held descriptors), so it is only bounded, to one clk_core period, and has no
# hold check. The partitions' own crossings back into clk_core lie inside their views,
# so the top has none from clk_smp.
set_max_delay -ignore_clock_latency 9.523 -from [get_clocks clk_core] -to [get_clocks clk_smp]
# hold across the asynchronous crossing has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
# FIFO write pointer and clear handshake into the formatter domain
set_max_delay -ignore_clock_latency 9.523 -from [get_clocks clk_core] -to [get_clocks clk_fmt]
# hold across the asynchronous crossing has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fmt]
# FIFO read pointer and clear acknowledge back into the core domain
set_max_delay -ignore_clock_latency 9.523 -from [get_clocks clk_fmt] -to [get_clocks clk_core]
# hold across the asynchronous crossing has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_fmt] -to [get_clocks clk_core]
