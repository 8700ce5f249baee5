foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)

# checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
foreach side {max min} {
  puts "worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
}

# clock arrival at the clock pins of hardened blocks, early and late
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    lappend found [[$paths next] arrival]
  }
  $paths finish
  if {![llength $found]} {
    return nan
  }
  return [format %.3f [expr {[tcl::mathfunc::$side {*}$found] * 1e9}]]
}
foreach pin [get_pins -quiet */clk_*] {
  puts "clock pin [get_full_name $pin] early [arrival $pin min] late [arrival $pin max]"
}
report_clock_latency -digits 3
