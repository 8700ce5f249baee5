# Transitions that the top gives at the partitions' input pins, timed flat, in the form of
# a partition's port transition file: the slowest edge of the four partitions for -max and
# the fastest for -min. Each pin's transition is read at the antenna diode that the top
# places beside it. Written for trial views, not a check.
set check_name "PIN TRANSITIONS"
set load_only 1
source scripts/flat_timing.tcl

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set ports {}
set channel [open $::env(PORT_SLEWS)]
while {[gets $channel line] >= 0} {
  if {![regexp {^set_input_transition -(max|min) (\S+) \[get_ports \{(.+)\}\]$} $line -> side value port]} {
    stop "port transitions" "unread line '$line' in $::env(PORT_SLEWS)"
  }
  dict set ports $port $side $value
}
close $channel

set output [open $::env(OUTPUT) w]
set slower 0
dict for {port written} $ports {
  set worst [dict create max 0.0 min 1e9]
  foreach partition [get_cells u_beam*] {
    set name [get_full_name $partition]/$port
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      stop "pins" "$name not found"
    }
    set diodes {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[string match partition_diode_*/A [get_full_name $load]]} {
        lappend diodes $load
      }
    }
    if {[llength $diodes] != 1} {
      stop "diodes" "[llength $diodes] partition diodes on the net of $name"
    }
    set diode [lindex $diodes 0]
    dict set worst max [expr {max([dict get $worst max], [get_property $diode slew_max])}]
    dict set worst min [expr {min([dict get $worst min], [get_property $diode slew_min])}]
  }
  foreach side {max min} {
    puts $output [format "set_input_transition -%s %.4f \[get_ports {%s}\]" $side [dict get $worst $side] $port]
  }
  if {[dict get $worst max] > [dict get $written max]} {
    incr slower
  }
}
close $output
puts "pin transitions: [dict size $ports] ports, $slower slower in the top than written, in $::env(OUTPUT)"
