set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# clock arrival of one pin at one corner, midway between early and late
proc pin_latency {pin clock corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    return {}
  }
  return [expr {[dict get $arrivals $clock $corner] * 1e9}]
}

# insertion delay and spread over a set of clock pins
proc latency_line {label pins clock corner} {
  set values {}
  foreach pin $pins {
    set value [pin_latency $pin $clock $corner]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return [format "%-10s %-6s %-10s no pins" $clock $corner $label]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-10s %-6s %-10s pins %5d  min %6.3f  mean %6.3f  max %6.3f  skew %6.3f ns" \
    $clock $corner $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

proc report_stage {stage} {
  set reports $::env(LEVEL_DIR)/reports
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set summary [open $reports/${stage}_summary.txt w]

  # setup and hold per clock and corner
  foreach corner $::corners {
    foreach clock [clock_names] {
      foreach {check side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $paths {
          set total [expr {$total + [get_property $path slack]}]
        }
        set worst [get_property [lindex [find_timing_paths -path_delay $side -corner $corner \
          -to [get_clocks $clock] -sort_by_slack] 0] slack]
        puts $summary [format "%-6s %-10s %-5s wns %8.3f ns  tns %10.3f ns  failing endpoints %d" \
          $corner $clock $check $worst $total [llength $paths]]
      }
    }
  }

  # insertion delay and skew, registers and macro clock pins
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} continue
    lappend registers [get_full_name $pin]
  }
  set macro_pins {}
  foreach pattern {*/A_CLK */B_CLK */clk_core */clk_smp} {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in [::clock_arrival::macros]} {
        lappend macro_pins [get_full_name $pin]
      }
    }
  }
  foreach corner $::corners {
    foreach clock [clock_names] {
      puts $summary [latency_line registers $registers $clock $corner]
      puts $summary [latency_line macros $macro_pins $clock $corner]
      puts $summary [latency_line all [concat $registers $macro_pins] $clock $corner]
    }
  }
  close $summary

  sta::redirect_file_begin $reports/${stage}_paths.txt
  foreach corner $::corners {
    foreach clock [clock_names] {
      report_checks -path_delay max -corner $corner -to [get_clocks $clock] -group_path_count 2 -sort_by_slack \
        -fields {slew cap fanout} -format full_clock_expanded -digits 3
      report_checks -path_delay min -corner $corner -to [get_clocks $clock] -group_path_count 2 -sort_by_slack \
        -fields {slew cap fanout} -format full_clock_expanded -digits 3
    }
  }
  sta::redirect_file_end

  sta::redirect_file_begin $reports/${stage}_checks.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  report_design_area
  sta::redirect_file_end

  # power by group at the first corner, with the SDC's default activity, to compare trees
  sta::redirect_file_begin $reports/${stage}_power.txt
  report_power -corner [lindex $::corners 0] -digits 4
  sta::redirect_file_end

  unset_case_analysis [get_ports {scan_en test_mode}]
}
