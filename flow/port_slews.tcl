# The input transition at each input port is the one that the constraints' driving cell
# gives into the port's own wires at this corner. The view is written without the driving
# cell, which write_timing_model would count into every arc, so these transitions stand in.
# On the late side every input but the clocks takes the bound that the top must keep
# (INPUT_TRANSITION_BOUND), since the top drives its pins more slowly than a lone cell, or
# the driving cell's own transition where that is slower (scan_en, whose port wire is long).
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LEVEL_DIR)/$::env(ABSTRACT_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
read_spef $::env(ABSTRACT_SPEF)

set output [open $::env(SLEW_FILE) w]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_inputs]] {
  set pin [sta::get_port_pin $port]
  set clock [expr {[llength [get_property $pin clocks]] > 0}]
  foreach side {max min} {
    set slew [get_property $pin slew_$side]
    if {![string is double -strict $slew]} {
      error "port_slews: no $side slew at [get_full_name $port]"
    }
    if {$side eq "max" && !$clock && [info exists ::env(INPUT_TRANSITION_BOUND)]} {
      set slew [expr {max($slew, $::env(INPUT_TRANSITION_BOUND))}]
    }
    puts $output [format "set_input_transition -%s %.4f \[get_ports {%s}\]" $side $slew [get_full_name $port]]
  }
}
close $output
