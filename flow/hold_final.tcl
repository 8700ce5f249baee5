# Worst hold per corner and mode from sign-off's timing of its last extraction of the ECO
# database, against the ECO's hold margin. Every endpoint under the margin goes into the
# table with the reason that the last repair session at its corner recorded for it.
set level $::env(LEVEL_DIR)
set parasitics $::env(ECO_PARASITICS)
set margin $::env(ECO_HOLD_MARGIN)
set database $level/7_eco.odb
set table $level/reports/hold_final.txt
if {[info exists ::env(HOLD_TABLE)]} {
  set table $::env(HOLD_TABLE)
}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set modes {func shift}
set problems {}

# reasons from the sessions, by corner, mode and endpoint
set reasons {}
foreach {corner name} $corners {
  set path $level/reports/hold_final_$corner.txt
  if {![file exists $path]} {
    lappend problems "$path is missing"
    continue
  }
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^left (\S+) (\S+) \S+ \S+ (.*)$} $line -> mode endpoint reason]} {
      dict set reasons $corner $mode $endpoint $reason
    }
  }
  close $channel
}

set rows {}
set failing {}
foreach {corner name} $corners {
  foreach mode $modes {
    set path $parasitics/timing/$mode/$name/sta.tsv
    if {![file exists $path]} {
      lappend problems "$path is missing"
      continue
    }
    if {[file mtime $path] < [file mtime $database]} {
      lappend problems "$path is older than $database"
      continue
    }
    set worst ""
    set setup ""
    set ended 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        worst {
          if {[lindex $fields 1] eq "min"} {
            set worst [lindex $fields 2]
          } elseif {[lindex $fields 1] eq "max"} {
            set setup [lindex $fields 2]
          }
        }
        slack {
          lassign $fields - side role port slack endpoint startpoint
          if {$side eq "min" && $slack < $margin} {
            set reason "not under the margin in the last $corner session, so moved by routing after it"
            if {[dict exists $reasons $corner $mode $endpoint]} {
              set reason [dict get $reasons $corner $mode $endpoint]
            }
            lappend failing [list $corner $mode $startpoint $endpoint $slack $role $reason]
          }
        }
        end {
          set ended 1
        }
      }
    }
    close $channel
    if {!$ended || ![string is double -strict $worst] || ![string is double -strict $setup]} {
      lappend problems "$path has no worst hold or setup slack, or no end line"
      continue
    }
    lappend rows [list $corner $mode $worst $setup]
    if {$setup < 0} {
      lappend problems [format "%s %s: worst setup %.3f ns" $corner $mode $setup]
    }
  }
}

set channel [open $table w]
puts $channel [format "%-6s %-6s %12s %12s" corner mode "hold (ns)" "setup (ns)"]
foreach row $rows {
  set line [format "%-6s %-6s %12.4f %12.4f" {*}$row]
  puts $channel $line
  puts "hold_final: $line"
}
if {[llength $failing]} {
  puts $channel "\nendpoints under the hold margin of $margin ns"
  puts $channel [format "%-6s %-6s %-50s %-50s %9s  %s" corner mode startpoint endpoint slack reason]
  foreach path [lsort -real -index 4 $failing] {
    lassign $path corner mode startpoint endpoint slack role reason
    puts $channel [format "%-6s %-6s %-50s %-50s %9.4f  %s (%s)" $corner $mode $startpoint $endpoint $slack $reason $role]
  }
}
foreach problem $problems {
  puts $channel "FAIL $problem"
}
close $channel

foreach problem $problems {
  puts "FAIL hold_final: $problem"
}
if {[llength $failing]} {
  puts "FAIL hold_final: [llength $failing] endpoints under $margin ns, see $table"
}
if {[llength $problems] || [llength $failing]} {
  exit 1
}
puts "hold_final: every endpoint at or above $margin ns at both corners in both modes"
