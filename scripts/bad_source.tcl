lassign $argv fault source copy

set file [open $source]
set text [read $file]
close $file

switch $fault {
  misspelled_port {
    set changed [regsub -all {get_ports beam_ovf\]} $text {get_ports beam_ovfl]} text]
  }
  missing_output_delay {
    set changed [regsub -all -line {^set_output_delay.*beam_ovf.*\n} $text {} text]
  }
  upper_flow_layer {
    # the partition's variables run over continued lines up to its layer setting
    set changed [regsub {(\nbeam_vars\s*:?=(?:[^\n]*\\\n)*?[^\n]*?)TOP_LAYER=Metal5} $text {\1TOP_LAYER=TopMetal1} text]
  }
  default {
    error "unknown fault $fault"
  }
}
if {$changed == 0} {
  error "fault $fault changes nothing in $source"
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "wrote $copy with fault $fault ($changed changes)"
