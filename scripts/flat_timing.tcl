source [file join [file dirname [info script]] check_procs.tcl]

if {![info exists check_name]} {
  set check_name "FLAT TIMING"
}
set corner [setting CORNER slow]
set mode [setting MODE func]
set top_netlist [setting TOP_NETLIST build/top/6_final.v]
set top_spef [setting TOP_SPEF build/top/6_final.spef]
set partition_netlist [setting PARTITION_NETLIST build/beam/6_final.v]
set partition_spef [setting PARTITION_SPEF build/beam/6_final.spef]
set top_extractions [setting TOP_PARASITICS build/signoff/brr_top/parasitics]
set partition_extractions [setting PARTITION_PARASITICS build/signoff/brr_beam/parasitics]
set sdc_file [setting SDC_FILE constraints/brr_top_$mode.sdc]
set partition_sdc [setting PARTITION_SDC constraints/brr_beam_$mode.sdc]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [setting SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set estimate [expr {[setting NO_TOP_SPEF 0] ne "0"}]
set failures 0
set started [clock seconds]

# the tool's messages of a command as its result; an error stops the command
proc quietly {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set output [sta::redirect_string_end]
  if {$code == 1} {
    error "[string trim $result] [string trim $output]"
  }
  return $output
}

sta::set_thread_count [setting THREADS 4]

# clk_smp and clk_fmt have no common period with clk_core, and every path between them
# is bounded by set_max_delay, so the timer's note on each report is left out
sta::suppress_msg 1010

if {$estimate} {
  puts "ESTIMATE ESTIMATE ESTIMATE: NO_TOP_SPEF is set and the top's SPEF is not read, so every wire"
  puts "ESTIMATE ESTIMATE ESTIMATE: of the top counts as zero. These figures are no sign-off, and the check fails."
}
puts "corner $corner, mode $mode, constraints $sdc_file"

# libraries and sign-off extraction of one corner
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
if {![dict exists $corner_files $corner]} {
  stop corner "unknown corner $corner, expected one of [join [dict keys $corner_files] {, }]"
}
lassign [dict get $corner_files $corner] cell_library macro_suffix extraction_corner
set partition_corner_spef $partition_extractions/$extraction_corner.spef
set top_corner_spef $top_extractions/$extraction_corner.spef
set inputs [list $top_netlist $partition_netlist $partition_spef $partition_corner_spef $sdc_file $partition_sdc]
if {!$estimate} {
  lappend inputs $top_spef $top_corner_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    stop inputs "$file cannot be read"
  }
}
set libraries [list $platform_dir/lib/$cell_library.lib]

# memories named in either netlist
set macros {}
foreach netlist [list $top_netlist $partition_netlist] {
  set file [open $netlist]
  foreach macro [regexp -all -inline {\mRM_IHPSG13_\w+} [read $file]] {
    dict set macros $macro 1
  }
  close $file
}
foreach macro [dict keys $macros] {
  lappend libraries $sram_dir/lib/${macro}_$macro_suffix.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    stop libraries "$library cannot be read"
  }
  if {[catch {quietly [list read_liberty $library]} message]} {
    stop libraries "$library: $message"
  }
}
puts "libraries: [llength $libraries] ([some [lmap library $libraries {file tail $library}]])"

# the partition's own netlist is the definition of brr_beam, in place of its abstract
foreach netlist [list $partition_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop netlists "$netlist: $message"
  }
}
if {[catch {quietly {link_design -no_black_boxes brr_top}} message] || [regexp {Error|Warning} $message]} {
  stop link "brr_top: [string trim $message]"
}
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == brr_beam"] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  stop partitions "no brr_beam instance in $top_netlist"
}
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    stop partitions "$partition holds no cells, so brr_beam was not defined by $partition_netlist"
  }
}
puts "partitions: [join $partitions {, }] ([elapsed])"

# parasitics, the partition's file once for each instance
proc read_parasitics {file {path ""}} {
  set channel [open $file]
  set divider ""
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} break
  }
  close $channel
  if {$divider eq ""} {
    stop parasitics "$file has no *DIVIDER in its header"
  }
  set command [list read_spef]
  if {$path ne ""} {
    lappend command -path $path
  }
  lappend command $file
  sta::set_path_divider $divider
  set code [catch {quietly $command} message]
  sta::set_path_divider /
  if {$code || [regexp -line {^(Error|Warning).*$} $message found]} {
    stop parasitics "$file[expr {$path eq "" ? "" : " on $path"}]: [expr {$code ? $message : $found}]"
  }
}

# Sign-off extracts each corner again from its own copy of the layout. The flow's nominal
# extraction is written with the netlist, so a corner's file must name the same design, hold
# exactly as many nets, and be no older than the netlist; otherwise it is of another layout.
proc spef_summary {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
    stop parasitics "$file has no *DESIGN"
  }
  return [list $design [regexp -all -line {^\*D_NET\s} $text]]
}

proc check_extraction {file nominal netlist design} {
  lassign [spef_summary $file] found nets
  lassign [spef_summary $nominal] -> nominal_nets
  if {$found ne $design} {
    stop parasitics "$file is of $found, expected $design"
  }
  if {$nets != $nominal_nets} {
    stop parasitics "$file has $nets nets and $nominal $nominal_nets, so they come from different layouts"
  }
  if {[file mtime $file] < [file mtime $netlist]} {
    stop parasitics "$file is older than $netlist, so sign-off has not extracted this layout"
  }
}

check_extraction $partition_corner_spef $partition_spef $partition_netlist brr_beam
if {!$estimate} {
  check_extraction $top_corner_spef $top_spef $top_netlist brr_top
}

foreach partition $partitions {
  read_parasitics $partition_corner_spef $partition
}
if {!$estimate} {
  read_parasitics $top_corner_spef
}
puts "parasitics: $partition_corner_spef on [llength $partitions] partitions, [expr {$estimate ? "no top SPEF" : $top_corner_spef}] ([elapsed])"

# header, name map and D_NET blocks of a SPEF file
proc spef_parts {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\n*D_NET " $text]
  if {$start < 0} {
    stop parasitics "$file has no *D_NET"
  }
  set header [string range $text 0 $start]
  set names {}
  set map [string first "*NAME_MAP" $header]
  if {$map >= 0} {
    foreach line [split [string range $header $map end] \n] {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> id name]} {
        dict set names $id $name
      }
    }
  }
  set scales {OHM 1.0 KOHM 1e3 FF 1e-15 PF 1e-12 NF 1e-9}
  set units {}
  foreach unit {C_UNIT R_UNIT} {
    if {![regexp -line "^\\*$unit\\s+(\\S+)\\s+(\\S+)" $header -> number name] || ![dict exists $scales $name]} {
      stop parasitics "$file has no *$unit that this script reads"
    }
    lappend units [expr {$number * [dict get $scales $name]}]
  }
  set blocks [lrange [split [string map [list "\n*D_NET " \x01] [string range $text $start end]] \x01] 1 end]
  return [list $header $names $units $blocks]
}

proc expand {names token} {
  if {[regexp {^(\*\d+)(.*)$} $token -> id rest] && [dict exists $names $id]} {
    return [dict get $names $id]$rest
  }
  return $token
}

proc words {line} {
  return [regexp -all -inline {\S+} $line]
}

# a net across a partition's edge gets its wire from the driver's side alone, so the
# partition's side is joined to the top's D_NET at the partition pin, as one more SPEF.
# Coupling capacitance on the partition's side is grounded, as read_spef does by default.
# A port with no net inside is left alone, and a load missed so fails the boundary check.
proc join_boundary_nets {} {
  lassign [spef_parts $::partition_corner_spef] -> inner_names inner_units inner_blocks
  lassign [spef_parts $::top_corner_spef] top_header top_names top_units top_blocks
  set capacitance [expr {[lindex $inner_units 0] / [lindex $top_units 0]}]
  set resistance [expr {[lindex $inner_units 1] / [lindex $top_units 1]}]
  set port_nets {}
  foreach block $inner_blocks {
    if {[regexp {\n\*P (\S+)} $block -> port]} {
      dict set port_nets [expand $inner_names $port] $block
    }
  }

  set joined 0
  set output $top_header
  foreach block $top_blocks {
    set lines [split [string trimright $block] \n]
    lassign [words [lindex $lines 0]] net total
    set ends {}
    foreach line $lines {
      if {[regexp {^\*I (\S+):(\S+) } $line -> instance pin]
          && [set partition [expand $top_names $instance]] in $::partitions} {
        lappend ends [list $partition [expand $top_names $pin] $instance:$pin]
      }
    }
    if {[llength $ends] == 0} continue

    set sections {*CONN {} *CAP {} *RES {}}
    set section ""
    foreach line [lrange $lines 1 end] {
      if {[dict exists $sections $line]} {
        set section $line
      } elseif {$section ne "" && [regexp {^(\d+|\*[IP])\s} $line]} {
        dict lappend sections $section [words $line]
      }
    }
    set offset 0
    foreach end $ends {
      lassign $end partition port junction
      if {![dict exists $port_nets $port]} {
        continue
      }
      incr offset 1000000
      set inner [split [string trimright [dict get $port_nets $port]] \n]
      lassign [words [lindex $inner 0]] own inner_total
      set own [expand $inner_names $own]
      set members [dict create $junction 1]
      set total [expr {$total + $inner_total * $capacitance}]
      set section ""
      foreach line [lrange $inner 1 end] {
        if {[regexp {^\*(CONN|CAP|RES|END)\s*$} $line]} {
          set section [string trim $line]
          continue
        }
        if {[llength [words $line]] == 0} continue
        set fields {}
        foreach field [words $line] {
          if {[expand $inner_names $field] eq $port} {
            lappend fields $junction
          } elseif {[regexp {^(\S+):(\d+)$} $field -> name index] && [expand $inner_names $name] eq $own} {
            lappend fields $net:[expr {$offset + $index}]
          } elseif {[regexp {^(\S+):([^:]+)$} $field -> instance instance_pin]} {
            lappend fields $partition/[expand $inner_names $instance]:$instance_pin
          } else {
            lappend fields $field
          }
        }
        switch -- $section {
          *CONN {
            if {[lindex $fields 0] eq "*I"} {
              dict lappend sections *CONN $fields
              dict set members [lindex $fields 1] 1
            }
          }
          *CAP {
            set node [lindex $fields 1]
            if {[llength $fields] == 4 && ![dict exists $members $node] && [string first $net: $node] != 0} {
              set node [lindex $fields 2]
            }
            dict lappend sections *CAP [list 0 $node [expr {[lindex $fields end] * $capacitance}]]
          }
          *RES {
            dict lappend sections *RES [lreplace $fields end end [expr {[lindex $fields end] * $resistance}]]
          }
        }
      }
      incr joined
    }

    append output "\n*D_NET $net $total\n"
    foreach section {*CONN *CAP *RES} {
      append output "$section\n"
      set index 0
      foreach fields [dict get $sections $section] {
        if {$section ne "*CONN"} {
          lset fields 0 [incr index]
        }
        append output "[join $fields " "]\n"
      }
    }
    append output "*END\n"
  }
  set channel [file tempfile ::boundary_spef flat_boundary.spef]
  puts -nonewline $channel $output
  close $channel
  return $joined
}

if {!$estimate} {
  set joined [join_boundary_nets]
  read_parasitics $boundary_spef
  puts "boundary nets: $joined partition pins joined to the top's nets ([elapsed])"
}

# constraints as sign-off reads them, with recovery, removal and clock gating checked
read_constraints $sdc_file

# The partition's own exceptions hold inside each instance: its crossings between clk_core
# and clk_smp are bounded and have no hold check there, and the top's SDC names only the
# crossings of the top. Each exception of the partition's SDC is given again for every
# instance, with a clock standing for the instance's registers on that clock and a port
# for the instance's pin. A form that this cannot carry stops the check.
proc partition_exceptions {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set exceptions {}
  foreach line $lines {
    if {![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $line]} continue
    set words [regsub -all {\[get_(clocks|ports)\s+\{?([^\]\}]+)\}?\]} $line {{\1:\2}}]
    if {[string first "\[" $words] >= 0 || [catch {llength $words}]} {
      stop "partition exceptions" "$file: cannot carry '[string trim $line]' into the instances"
    }
    lappend exceptions $words
  }
  return $exceptions
}

proc instance_objects {partition option object} {
  lassign [split $object :] kind names
  set result {}
  foreach name $names {
    if {$kind eq "ports"} {
      set pins [get_pins -quiet $partition/$name]
      if {$pins eq ""} {
        stop "partition exceptions" "$partition has no pin $name"
      }
      lappend result -through $pins
    } else {
      if {![dict exists $::registers_by_clock $name]} {
        dict set ::registers_by_clock $name \
          [lmap cell [all_registers -clock [get_clocks $name] -cells] {get_full_name $cell}]
      }
      set cells [lsearch -all -inline -glob [dict get $::registers_by_clock $name] $partition/*]
      # an instance with no register on the clock has no path for the exception; the
      # clock checks below report such an instance
      if {[llength $cells] == 0} {
        return {}
      }
      lappend result $option [get_cells $cells]
    }
  }
  return $result
}

set registers_by_clock {}
set carried 0
set skipped {}
foreach exception [partition_exceptions $partition_sdc] {
  foreach partition $partitions {
    set command {}
    set pending ""
    foreach word $exception {
      if {$pending ne ""} {
        if {![regexp {^(clocks|ports):} $word]} {
          stop "partition exceptions" "$partition_sdc: $pending takes '$word', which is no clock or port"
        }
        set objects [instance_objects $partition $pending $word]
        if {[llength $objects] == 0} {
          set command {}
          break
        }
        lappend command {*}$objects
        set pending ""
      } elseif {$word in {-from -to}} {
        set pending $word
      } elseif {$word eq "-through"} {
        stop "partition exceptions" "$partition_sdc: -through is not carried into the instances"
      } else {
        lappend command $word
      }
    }
    if {[llength $command] == 0} {
      lappend skipped $partition
      continue
    }
    if {[catch {quietly $command} message]} {
      stop "partition exceptions" "$partition: $message"
    }
    incr carried
  }
}
puts "partition exceptions: $carried from $partition_sdc over [llength $partitions] instances ([elapsed])"
if {[llength $skipped]} {
  puts "partition exceptions: [llength $skipped] left out for want of registers on their clock ([join [lsort -unique $skipped] {, }])"
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# a load set by the SDC reaches the top's nets only once their SPEF is read again
if {!$estimate} {
  read_parasitics $top_corner_spef
  read_parasitics $boundary_spef
  file delete $boundary_spef
}
puts "constraints read ([elapsed])"

# every loaded driver needs parasitics, and every load must lie on its driver's network
set annotation [quietly {report_parasitic_annotation -report_unannotated}]
set section ""
set missing {}
set missing_top {}
set boundary 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {$section eq "partial" && [regexp {^ \S} $line]} {
    incr boundary
    continue
  }
  if {$section ne "none" || ![regexp {^ (\S+)$} $line -> name]} continue
  set inside [expr {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0}]
  if {$estimate && !$inside} {
    lappend missing_top $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
  if {$inside} {
    lappend missing $name
  } else {
    lappend missing_top $name
  }
}
report "partition parasitics" [expr {[llength $missing] == 0}] \
  "[llength $missing] loaded drivers inside the partitions without parasitics[expr {[llength $missing] ? " ([some $missing])" : ""}]"
if {$estimate} {
  puts "ESTIMATE top parasitics: [llength $missing_top] drivers of the top without parasitics"
  puts "ESTIMATE boundary nets: $boundary drivers whose wire stops at a partition's edge"
} else {
  report "top parasitics" [expr {[llength $missing_top] == 0}] \
    "[llength $missing_top] loaded drivers of the top without parasitics[expr {[llength $missing_top] ? " ([some $missing_top])" : ""}]"
  report "boundary nets" [expr {$boundary == 0}] "$boundary drivers with loads outside their parasitics"
}

# the insertion delay and skew check goes on from here with the design loaded
if {[info exists load_only] && $load_only} {
  return
}

# every register clock pin has a clock, and every clock reaches a register
set setup_text [quietly {check_setup -verbose -no_clock -generated_clocks -loops}]
set setup_lines [lsearch -all -inline -regexp [split $setup_text \n] {\S}]
report "clocks" [expr {[llength $setup_lines] == 0}] \
  [expr {[llength $setup_lines] ? [some $setup_lines] : "every register clock pin is clocked, generated clocks and loops clean"}]
set idle {}
foreach clock [all_clocks] {
  if {[llength [all_registers -clock $clock -clock_pins]] == 0} {
    lappend idle [get_name $clock]
  }
}
report "clock reach" [expr {[llength $idle] == 0}] \
  [expr {[llength $idle] ? "[join $idle {, }] reach no register" : "[llength [all_clocks]] clocks, each reaching registers"}]

# worst slack and total negative slack, by capture clock and overall, with each endpoint
# counted once at its worst path
proc endpoint_slacks {side args} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $side -endpoint_path_count 1 {*}$args] {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    if {![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 0]} {
      dict set slacks $pin [list $slack $name]
    }
  }
  return $slacks
}

set everything 100000000
set summary {}
foreach side {max min} {
  set endpoints [endpoint_slacks $side -group_path_count 1]
  foreach clock [all_clocks] {
    set endpoints [dict merge $endpoints [endpoint_slacks $side -to $clock -group_path_count 1]]
  }
  set endpoints [dict merge $endpoints [endpoint_slacks $side -group_path_count $everything -slack_max 0.0]]
  dict for {pin entry} $endpoints {
    lassign $entry slack clock
    foreach key [list $clock all] {
      if {![dict exists $summary $side $key]} {
        dict set summary $side $key [list $slack 0.0 0]
      }
      lassign [dict get $summary $side $key] wns tns count
      if {$slack < 0.0} {
        set tns [expr {$tns + $slack}]
        incr count
      }
      dict set summary $side $key [list [expr {min($wns, $slack)}] $tns $count]
    }
  }
}

puts ""
puts [format "%-10s %10s %10s %8s %10s %10s %8s" clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach key [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] unclocked all] {
  if {![dict exists $summary max $key] && ![dict exists $summary min $key]} continue
  set row [list $key]
  foreach side {max min} {
    if {[dict exists $summary $side $key]} {
      lassign [dict get $summary $side $key] wns tns count
      lappend row [ns $wns] [ns $tns] $count
    } else {
      lappend row - - -
    }
  }
  puts [format "%-10s %10s %10s %8s %10s %10s %8s" {*}$row]
}
puts "(ns by capture clock, with recovery, gating and max delay under setup and removal under hold)"
puts ""

foreach side {max min} label {setup hold} {
  if {![dict exists $summary $side all]} {
    report $label 0 "no constrained path found"
    continue
  }
  lassign [dict get $summary $side all] wns tns count
  report $label [expr {$wns >= 0.0}] "WNS [ns $wns] ns, TNS [ns $tns] ns, $count failing endpoints"
}

# worst path of each path group
foreach side {max min} label {setup hold} {
  puts ""
  puts "worst $label path of each group"
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 3
}

puts ""
puts "elapsed [elapsed]"
if {$estimate} {
  puts "$check_name FAIL (estimate: no top SPEF, $failures checks failed)"
  exit 1
}
if {$failures > 0} {
  puts "$check_name FAIL ($failures failed)"
  exit 1
}
puts "$check_name PASS"
