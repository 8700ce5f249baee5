source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# count the kinds of constraint that the SDC sets, to catch any that write_sdc drops
set kept_commands {create_generated_clock set_case_analysis set_false_path set_max_delay set_min_delay
  set_multicycle_path set_clock_groups set_disable_timing set_timing_derate set_clock_latency}
array set asked {}
proc count_call {command args} {
  incr ::asked([lindex $command 0])
}
foreach command $kept_commands {
  trace add execution $command enter count_call
}

# budgets then resolve against the routed tree, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach command $kept_commands {
  trace remove execution $command enter count_call
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set_cmd_units -time ns -capacitance pF
set written $::env(OUTPUT).written
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written

# write_sdc merges exceptions, so each kind is checked for, not each line
set missing {}
foreach command [lsort [array names asked]] {
  if {![regexp -line "^$command\\M" $body]} {
    lappend missing $command
  }
}
if {[llength $missing]} {
  puts "FAIL sdc: write_sdc dropped [join $missing {, }]"
  exit 1
}
if {[regexp -line {^(source|read_sdc)\M} $body] || [string match *at_mean_arrival* $body]} {
  puts "FAIL sdc: the written file still calls a script"
  exit 1
}

set commit [exec git rev-parse HEAD]
if {[exec git status --porcelain] ne ""} {
  append commit " with uncommitted changes"
}
set stream [open $::env(OUTPUT) w]
puts $stream "# $::env(DESIGN), mode $::env(MODE), corner $::env(CORNER), commit $commit"
puts $stream "# written by write_sdc from $::env(SDC_FILE) on the routed database, with every clock"
puts $stream "# propagated; port budgets count from the clock arrival at the named reference pins,"
puts $stream "# the register nearest the clock's mean arrival at this corner, as sign-off counts them"
puts $stream "set_units -time ns -capacitance pF"
puts $stream $body

# analysis settings that write_sdc leaves out; sign-off times on-chip variation with
# recovery, removal and clock gating checks on
puts $stream "set_operating_conditions -analysis_type on_chip_variation"
close $stream
puts "wrote $::env(OUTPUT): [lmap command [lsort [array names asked]] { list $command $asked($command) }]"
