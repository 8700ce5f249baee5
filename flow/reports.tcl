set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# reports follow the functional mode, as sign-off reads it
set_case_analysis 0 [get_ports {scan_en test_mode}]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}

# setup slack per clock at the slow corner
set summary [open $reports/$::env(STAGE)_summary.txt w]
foreach block $::env(BLOCKS) {
  puts $summary "estimate: $block is timed by views of its placed, unrouted database, with ideal clocks ($::env(BLOCK_DIR))"
}
foreach clock $clocks {
  set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
    -sort_by_slack] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $summary [format "%-10s wns %8.3f ns  tns %10.3f ns  failing endpoints %d" $clock $worst $total $failing]
}
close $summary

sta::redirect_file_begin $reports/$::env(STAGE)_slack.txt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
sta::redirect_file_end

# worst paths of each clock, slow corner
sta::redirect_file_begin $reports/$::env(STAGE)_paths.txt
foreach clock $clocks {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 3 \
    -fields {slew cap fanout} -format full_clock_expanded -digits 3
}
sta::redirect_file_end

# SRAM read edge: macro clock to the read data register
sta::redirect_file_begin $reports/$::env(STAGE)_sram_read.txt
foreach pin [get_pins */B_CLK] {
  report_checks -path_delay max -corner slow -from $pin -fields {slew cap fanout} \
    -format full_clock_expanded -digits 3
}
sta::redirect_file_end

# beam bus: port to the input register
sta::redirect_file_begin $reports/$::env(STAGE)_beam_input.txt
report_checks -path_delay max -corner slow -from [get_ports {beam*_data[*] beam*_valid beam*_sof beam*_tag[*]}] \
  -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded -digits 3
sta::redirect_file_end

if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)_reports.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)_reports.tcl
}
