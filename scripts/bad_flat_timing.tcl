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

# four delay cells between the net at first..last and the pin that it drove there
proc delay_chain {text first last prefix} {
  set input [string range $text $first $last]
  set text [string replace $text $first $last ${prefix}_delay_4]
  set cells " wire ${prefix}_delay_1, ${prefix}_delay_2, ${prefix}_delay_3, ${prefix}_delay_4;\n"
  append cells " sg13g2_dlygate4sd3_1 ${prefix}_gate_1 (.A($input), .X(${prefix}_delay_1));\n"
  foreach stage {2 3 4} {
    append cells " sg13g2_dlygate4sd3_1 ${prefix}_gate_$stage (.A(${prefix}_delay_[expr {$stage - 1}]), .X(${prefix}_delay_$stage));\n"
  }
  set tail [string first endmodule $text $first]
  return [string replace $text $tail $tail+8 "${cells}endmodule"]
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
    set text [delay_chain $text {*}[partition_clock $text] skew]
  }
  slow_top_register {
    # four delay cells between the tree and the clock pin of one of the merge's registers
    if {![regexp -indices {\msg13g2_s?dfrbpq_\d\s+\\u_merge\.[^\s(]+\s*\(} $text instance]} {
      error "no register of u_merge in the netlist"
    }
    set start [lindex $instance 0]
    set connections [string range $text $start [string first ";" $text $start]]
    if {![regexp -indices {\.CLK\(\s*([^\s)]+)\s*\)} $connections -> net]} {
      error "the first register of u_merge has no CLK connection"
    }
    set text [delay_chain $text [expr {$start + [lindex $net 0]}] [expr {$start + [lindex $net 1]}] top]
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
