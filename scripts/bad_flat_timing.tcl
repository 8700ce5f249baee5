lassign $argv fault source copy

set file [open $source]
set text [read $file]
close $file
set original $text

# first and last index of the net on the clk_smp port of u_beam3
proc partition_clock {text} {
  if {![regexp -indices {\mbrr_beam\s+u_beam3\s*\(} $text instance]} {
    error "no brr_beam u_beam3 in the netlist"
  }
  set start [lindex $instance 0]
  set connections [string range $text $start [string first ";" $text $start]]
  if {![regexp -indices {\.clk_smp\(\s*([^\s)]+)\s*\)} $connections -> net]} {
    error "u_beam3 has no clk_smp connection"
  }
  return [list [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}]]
}

switch $fault {
  tight_core_clock {
    set text [string map {"-name clk_core -period 9.523" "-name clk_core -period 6.0"} $text]
  }
  unclocked_partition {
    lassign [partition_clock $text] first last
    set text [string replace $text $first $last "1'b0"]
  }
  slow_partition_clock {
    # four delay cells between the top's clk_smp net and the port of u_beam3
    lassign [partition_clock $text] first last
    set input [string range $text $first $last]
    set text [string replace $text $first $last skew_delay_4]
    set cells " wire skew_delay_1, skew_delay_2, skew_delay_3, skew_delay_4;\n"
    append cells " sg13g2_dlygate4sd3_1 skew_gate_1 (.A($input), .X(skew_delay_1));\n"
    foreach stage {2 3 4} {
      append cells " sg13g2_dlygate4sd3_1 skew_gate_$stage (.A(skew_delay_[expr {$stage - 1}]), .X(skew_delay_$stage));\n"
    }
    set tail [string first endmodule $text $first]
    set text [string replace $text $tail $tail+8 "${cells}endmodule"]
  }
  pin_exception {
    # an exception on a leaf pin, which the flat check cannot carry into the instances
    append text "set_false_path -hold -through \[get_pins u_xclr.smp_request_reg/Q\]\n"
  }
  default {
    error "unknown fault $fault"
  }
}
if {$text eq $original} {
  error "fault $fault changes nothing in $source"
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "wrote $copy with fault $fault"
