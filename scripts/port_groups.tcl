# Worst setup and hold slack through each group of the partitions' pins in the top, timed
# either with the partitions' timing views (VIEWS=hier, as the top's sign-off times them) or
# with their netlists and extraction (VIEWS=flat, as scripts/flat_timing.tcl loads them).
# A report for the run records, not a check.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set views [setting VIEWS hier]
set corner [setting CORNER slow]
set mode [setting MODE func]
# the hand-off's constraints, whose port delays name the reference pins that sign-off chose
set sdc_file [setting SDC_FILE build/handoff/brr_top_${mode}_$corner.sdc]
set ::env(SDC_FILE) $sdc_file

if {$views eq "flat"} {
  set check_name "PORT GROUPS"
  set load_only 1
  source scripts/flat_timing.tcl
} elseif {$views eq "hier"} {
  set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
  }
  lassign [dict get $corner_files $corner] cell_library macro_suffix extraction_corner
  sta::set_thread_count [setting THREADS 4]
  read_liberty $::env(PLATFORM_DIR)/lib/$cell_library.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macro_suffix.lib
  }
  # with an early view as well (PARTITION_VIEW_EARLY, trial), each serves its side
  if {[setting PARTITION_VIEW_EARLY ""] ne ""} {
    read_liberty -max [setting PARTITION_VIEW build/beam/brr_beam_$corner.lib]
    read_liberty -min $::env(PARTITION_VIEW_EARLY)
  } else {
    read_liberty [setting PARTITION_VIEW build/beam/brr_beam_$corner.lib]
  }
  read_verilog [setting TOP_NETLIST build/top/7_eco.v]
  link_design brr_top
  read_spef [setting TOP_PARASITICS build/signoff/brr_top/parasitics]/$extraction_corner.spef
  read_sdc $sdc_file
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
} else {
  error "VIEWS is $views, expected hier or flat"
}

# groups of partition pins, and whether paths end at them in the views
set groups {
  "beam inputs" {beam_data* beam_valid beam_sof beam_tag*} in
  "beam_ovf" {beam_ovf} out
  "north inputs" {sch_*} in
  "north outputs" {ip_* st_*} out
  "scan inputs" {scan_in*} in
  "scan outputs" {scan_out*} out
  "resets" {rst_*} in
}

proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%9.4f  %s -> %s" [get_property $path slack] $start $end]
}

sta::suppress_msg 1010
puts "views $views, mode $mode, corner $corner"
foreach {name patterns direction} $groups {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet u_beam*/$pattern]
  }
  foreach {side check} {max setup min hold} {
    set worst ""
    set options [list -through $pins]
    if {$views eq "hier" && $direction eq "in"} {
      set options [list -to $pins]
    }
    set found [find_timing_paths -path_delay $side {*}$options -sort_by_slack -group_path_count 1]
    foreach path $found {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      puts [format "%-14s %-5s no path" $name $check]
    } else {
      puts [format "%-14s %-5s %s" $name $check [path_line $worst]]
      if {[info exists ::env(REPORT_GROUP)] && $::env(REPORT_GROUP) eq "$name $check"} {
        report_checks -path_delay $side -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
          -format full_clock_expanded -fields {slew cap input_pin} -digits 4
      }
    }
  }
}
