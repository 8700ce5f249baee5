# Repairs of the top on its routed database, in sessions of one corner each. First, at the
# slow corner (STAGE=balance, on the routed database before the ECO sessions): the balance
# chains ahead of the top's clock taps, set on placement estimates, are shortened or
# lengthened until the top's registers arrive with the partitions' registers on the
# extracted wires. The last three sessions: at the slow corner, delay cells ahead of the
# reset synchronizers, a buffer for registers on clock branch nets, and design repair; at
# every corner, hold repair in each mode; at the fast corner, diodes on the nets over the
# antenna ratio; at the typical corner, last, a buffer for register clock pins over the
# slew limit. STAGE=finish, at slow, then puts a buffer at each data input port and delays
# the top's own registers that arrive early against the specification's spread target.
# STAGE=port_drive, after the first final hold rounds, sizes up port buffers that drive
# long wires, and STAGE=port_stub takes out those that still do. STAGE=hold_final, after all of them, checks
# hold once more at its corner on sign-off's extraction and repairs only a mode that is
# under the margin.
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
source $::env(FLOW_DIR)/eco_round.tcl
set level $::env(LEVEL_DIR)
set corner $::env(CORNER)

set stage $::env(STAGE)
set input 7_eco
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}

read_db $level/$input.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
read_signoff_parasitics $level/$input.odb
set block [ord::get_db_block]
set before [net_snapshot]

# every port delay of a mode's constraints, keyed by direction, range, clock and port: the
# file is read in an interpreter of its own whose commands only record their arguments
proc mode_port_delays {path} {
  set reader [interp create]
  $reader eval {
    set delays {}
    proc source {args} {}
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc get_ports {patterns} {
      return [list ports $patterns]
    }
    proc get_clocks {patterns} {
      return [list clocks $patterns]
    }
    proc get_pins {patterns} {
      return [list pins $patterns]
    }
    proc record {direction arguments} {
      set clock ""
      set ranges {-min -max}
      set value ""
      set objects ""
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        switch -- $argument {
          -clock {
            incr index
            set clock [lindex $arguments $index]
          }
          -min - -max {
            set ranges [list $argument]
          }
          -add_delay {}
          default {
            if {[string is double -strict $argument]} {
              set value $argument
            } elseif {[lindex $argument 0] eq "ports"} {
              set objects [lindex $argument 1]
            } else {
              error "port delay with an unread argument: $argument"
            }
          }
        }
      }
      if {$clock eq "" || $value eq "" || $objects eq ""} {
        error "port delay without clock, value or ports: $arguments"
      }
      lappend ::delays [list $direction $ranges $clock $objects $value]
    }
    proc set_input_delay {args} {
      record input $args
    }
    proc set_output_delay {args} {
      record output $args
    }
    proc unknown {args} {}
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  $reader eval $text
  set delays {}
  foreach entry [$reader eval {set delays}] {
    lassign $entry direction ranges clock objects value
    foreach port [get_ports $objects] {
      foreach range $ranges {
        dict set delays [list $direction $range $clock [get_full_name $port]] $value
      }
    }
  }
  interp delete $reader
  if {![dict size $delays]} {
    error "no port delays read from $path"
  }
  return $delays
}

set targets {}
if {$corner eq "fast" && $stage ne "hold_final"} {
  set targets [antenna_targets $level/reports/antenna_before.rpt]
}

# the final hold stage opens the database for edits only once a mode needs repair
proc begin_edits {} {
  if {[info exists ::unchanged]} return
  remove_fillers
  global_route -start_incremental
  set ::unchanged [lock_placed]
}
if {$stage ne "hold_final"} {
  begin_edits
}

# The partitions' registers on one clock arrive at the mean arrival on their clock pins
# plus the clock tree inside, which their slow timing view gives as its insertion delay.
proc partition_insertion {clock} {
  set channel [open $::env(BLOCK_DIR)/brr_beam_slow.lib]
  set text [read $channel]
  close $channel
  set pin [string first "pin(\"$clock\")" $text]
  if {$pin < 0 || ![regexp -start $pin {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> value]} {
    error "balance: the partition's slow view gives no insertion delay for $clock"
  }
  return $value
}

proc mean_arrival {pins clock} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set value [pin_latency $pin $clock slow]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "balance: no arrival of $clock at [llength $pins] pins"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The chain's cells stand one after another ahead of the balance buffer, the last one
# driving it. Cells are taken off the end of the chain while the mean arrival lies more than
# half a cell after the target, and added there while it lies more than half a cell before.
# A cell taken off hands its loads to its input net; its wires and those of the nets that
# changed are routed again.
proc balance_chain {name target measure} {
  global block
  set balance [lsearch -all -inline -regexp [lmap cell [get_cells ${name}*] {get_full_name $cell}] "^${name}\[0-9\]+\$"]
  if {[llength $balance] != 1} {
    error "balance: [llength $balance] cells named ${name} and a number, expected one"
  }
  set mean [{*}$measure]
  set step 0.1
  set removed 0
  set added 0
  puts [format "balance %s: %.3f ns against %.3f ns" $name $mean $target]
  while {$mean - $target > $step / 2.0} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $balance/A]] \
      -filter "direction == output"]]
    set driver_name [get_full_name $driver]
    if {![string match ${name}_delay* $driver_name]} {
      puts "balance $name: no chain cell left ahead of $balance"
      break
    }
    set inst [$block findInst $driver_name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach term [$output_net getITerms] {
      if {[$term getInst] ne $inst} {
        lappend loads $term
      }
    }
    # the trunk's cells are held against repair, and odb refuses to rewire them while held
    foreach term $loads {
      set held [[$term getInst] isDoNotTouch]
      [$term getInst] setDoNotTouch 0
      $term disconnect
      $term connect $input_net
      [$term getInst] setDoNotTouch $held
    }
    $inst setDoNotTouch 0
    lappend ::balance_removed $inst
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
    set previous $mean
    set mean [{*}$measure]
    set step [expr {max(0.05, $previous - $mean)}]
  }
  set location [[$block findInst $balance] getLocation]
  set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  while {$target - $mean > $step / 2.0 && $added < 20} {
    [$block findInst $balance] setDoNotTouch 0
    set cell [insert_buffer -buffer_cell sg13g2_buf_2 -location $location -buffer_name ${name}_delay \
      -net_name ${name}_delay_net -load_pins [get_pins $balance/A]]
    [$block findInst $balance] setDoNotTouch 1
    [$block findInst [get_full_name $cell]] setDoNotTouch 1
    incr added
    set previous $mean
    set mean [{*}$measure]
    set step [expr {max(0.05, $mean - $previous)}]
  }
  puts [format "balance %s: %d chain cells taken off, %d added, %.3f ns against %.3f ns" \
    $name $removed $added $mean $target]
  return $mean
}

set ::balance_removed {}
if {$stage eq "balance"} {
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni [::clock_arrival::macros]} {
      lappend registers [get_full_name $pin]
    }
  }
  foreach clock {clk_core clk_smp} {
    set pins [lmap pin [get_pins u_beam*/$clock] {get_full_name $pin}]
    dict set balance_targets $clock [expr {[mean_arrival $pins $clock] + [partition_insertion $clock]}]
  }
  # OpenSTA keeps a generated clock's source latency from before the edits, so clk_cfg's
  # registers are measured once, and then by clk_core at the gate's clock pin ahead of them
  set gate_pin u_clkrst.u_cfg_gate.u_gate/CLK
  set cfg_offset [expr {[mean_arrival $registers clk_cfg] - [mean_arrival [list $gate_pin] clk_core]}]
  set core [balance_chain clk_core_balance [dict get $balance_targets clk_core] \
    [list mean_arrival $registers clk_core]]
  balance_chain clk_cfg_balance [expr {$core - $cfg_offset}] [list mean_arrival [list $gate_pin] clk_core]
  balance_chain clk_smp_balance [dict get $balance_targets clk_smp] [list mean_arrival $registers clk_smp]
  set kept {}
  foreach {inst master} $unchanged {
    if {$inst ni $::balance_removed} {
      lappend kept $inst $master
    }
  }
  set unchanged $kept
}

proc pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value]} {
    return 1e30
  }
  return $value
}

# an inserted cell is taken out again by handing its loads back to its input net
proc take_out {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach term [$output_net getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The specification's *Clock power* sets 0.7 ns as the spread of the top's own registers on
# each clock, read on sign-off's slow extraction as the skew script reads it: at the active
# edge, midway between early and late. The tree leaves a few lone registers early, so
# STAGE=finish, at the slow corner after the other repairs and before the final hold
# rounds, gives each register that arrives more than TOP_SPREAD_TARGET ahead of its clock's
# latest top register a cell of its own in front of its clock pin: the first of buf_4,
# buf_2, buf_1 and the shortest delay cell (by rising delay) that brings it within the
# target and not past the latest. A buffer that would leave setup
# slack at the register's outputs negative is taken out again, and the register is named.
# Hold into these registers is left to the final hold rounds.
proc top_register_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return {}
  }
  set found [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $found $clock]} {
    return {}
  }
  return [expr {1e9 * [lindex [dict values [dict get $found $clock]] 0]}]
}

proc top_register_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {$master in [::clock_arrival::macros] || ![string match sg13g2_* $master]} continue
    lappend pins $pin
  }
  return $pins
}

proc output_setup_slack {pin} {
  set worst 1e30
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    set worst [expr {min($worst, [pin_slack $output max])}]
  }
  return $worst
}

# The hand-off's timing views give each input a lumped pin capacitance, which the chip's
# driving cell drives in one step, while in the netlist it drives the port's routed wire.
# Where that wire is long the two differ: the view of scan_in[8], whose port wire ran to
# a repeater with 0.153 pF, read hold 34 ps later than its netlist at slow. STAGE=finish
# therefore puts a buffer beside each input port other than the clocks, driving all that
# the port drove, so that the port's own wire is a stub in the view and the netlist alike.
# A buffer that would leave the port's paths short of setup at slow is taken out again and
# the port is named. New nets take a name base of their own: insert_buffer numbers cells
# and nets from one counter, so with one base for both, a net and a cell can share a name,
# and sign-off's extraction then counts that net as without parasitics.
proc port_setup_slack {port} {
  set worst 1e30
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

if {$stage eq "finish"} {
  set clock_ports {}
  foreach clock [sta::all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set record [open $level/reports/port_buffers.txt w]
  set count 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} continue
    set net [get_nets -quiet [[$bterm getNet] getName]]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net]
    if {![llength $loads]} continue
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set slack_before [port_setup_slack $port]
    set cell [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $loads \
      -location $location -buffer_name port_buffer -net_name port_buffer_net]
    set slack_after [port_setup_slack $port]
    if {$slack_after < 0} {
      take_out [get_full_name $cell]
      puts $record [format "left %s: setup from the port %.3f to %.3f ns with a buffer" $name $slack_before $slack_after]
      continue
    }
    incr count
    if {$slack_before >= 1e29} {
      puts $record [format "buffer %s %s, %d loads, no setup path from the port in this mode" \
        $name [get_full_name $cell] [llength $loads]]
    } else {
      puts $record [format "buffer %s %s, %d loads, setup from the port %.3f to %.3f ns" \
        $name [get_full_name $cell] [llength $loads] $slack_before $slack_after]
    }
  }
  puts $record "cells $count"
  close $record
  puts "finish: $count input ports given a buffer"

  set target $::env(TOP_SPREAD_TARGET)
  set masters {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
  set count 0
  set record [open $level/reports/spread.txt w]
  sta::worst_slack_cmd max
  set pins [top_register_pins]
  foreach clock [lsort [lmap item [sta::all_clocks] {get_name $item}]] {
    set arrivals {}
    foreach pin $pins {
      set value [top_register_arrival $pin $clock]
      if {$value ne ""} {
        lappend arrivals $pin $value
      }
    }
    if {![llength $arrivals]} continue
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $record [format "%s before: %d registers, %.3f to %.3f ns, spread %.3f ns, target %.3f ns" \
      $clock [llength $values] $low $high [expr {$high - $low}] $target]
    set floor [expr {$high - $target}]
    foreach {pin arrival} $arrivals {
      if {$arrival >= $floor} continue
      set name [get_full_name $pin]
      set setup_before [output_setup_slack $pin]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      set kept ""
      foreach master $masters {
        set cell [insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects $pin]] \
          -load_pins [list $pin] -location $location -buffer_name spread_buffer -net_name spread_buffer_net]
        set cell_name [get_full_name $cell]
        sta::worst_slack_cmd max
        set after [top_register_arrival $pin $clock]
        set setup [output_setup_slack $pin]
        if {$after ne "" && $after >= $floor && $after <= $high && $setup >= 0} {
          set kept $cell_name
          break
        }
        take_out $cell_name
      }
      if {$kept eq ""} {
        puts $record [format "left %s %s %.3f: no buffer brings it within %.3f to %.3f ns with setup slack kept (%.3f ns before)" \
          $clock $name $arrival $floor $high $setup_before]
        continue
      }
      incr count
      puts $record [format "buffer %s %s %s %.3f to %.3f ns, output setup %.3f to %.3f ns" \
        $clock $name $master $arrival $after $setup_before $setup]
    }
    sta::worst_slack_cmd max
    set values [lmap {pin arrival} $arrivals {top_register_arrival $pin $clock}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $record [format "%s after: %.3f to %.3f ns, spread %.3f ns" $clock $low $high [expr {$high - $low}]]
  }
  puts $record "cells $count"
  close $record
  puts "finish: $count register clock pins given a buffer"
}

# STAGE=port_drive, at slow after the first final hold rounds, on sign-off's extraction of
# the routed result. The finish stage times each port buffer before its output net has a
# wire of its own: the port's extracted wire stays on the port's net, so a buffer that
# then drives a wire across the strip to a partition reads as driving nothing. Routed,
# such a buf_4 drove 0.79 pF at 0.89 ns of slew, over the flow's slew limit, into a hold
# delay cell that took 2.6 ns, and five beam inputs missed setup by up to 0.97 ns. Here
# each port buffer whose output slew is over FLOW_MAX_SLEW, or whose port misses setup,
# becomes the first of buf_8 and buf_16 that brings both within bounds (buf_16 where none
# does, named in the record), and the nets of each resized buffer are routed again. Hold
# is then left to the final hold rounds that follow. With nothing to resize the session
# ends without writing.
set resized_nets {}
if {$stage eq "port_drive"} {
  set limit $::env(FLOW_MAX_SLEW)
  set record [open $level/reports/port_drive.txt w]
  set count 0
  sta::worst_slack_cmd max
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^port_buffer\d+$} $name]} continue
    set cell [get_cells $name]
    set output [get_pins $name/X]
    set master [get_property $cell ref_name]
    set port [get_ports -quiet [[[$inst findITerm A] getNet] getName]]
    set slew [get_property $output slew_max]
    set slack [expr {$port eq "" ? 1e30 : [port_setup_slack $port]}]
    if {$slew <= $limit && $slack >= 0} continue
    set chosen ""
    foreach bigger {sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell $cell [lindex [get_lib_cells $bigger] 0]
      sta::worst_slack_cmd max
      set slew_after [get_property $output slew_max]
      set slack_after [expr {$port eq "" ? 1e30 : [port_setup_slack $port]}]
      set chosen $bigger
      if {$slew_after <= $limit && $slack_after >= 0} break
    }
    set verdict [expr {$slew_after <= $limit && $slack_after >= 0 ? "resized" : "left"}]
    puts $record [format "%s %s %s to %s, slew %.3f to %.3f ns, setup from the port %.3f to %.3f ns" \
      $verdict $name $master $chosen $slew $slew_after $slack $slack_after]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend resized_nets [$net getName]
      }
    }
    incr count
  }
  puts $record "cells $count"
  close $record
  puts "port_drive: $count port buffers resized"
  if {!$count} {
    exit
  }
}

# STAGE=port_stub, at slow after STAGE=port_drive, on sign-off's extraction of its result.
# The strip below the partitions is 20 um high and full, so a port buffer is legalised up
# to 150 um from its port, and a net rerouted there can go round a whole partition: after
# STAGE=port_drive, four of its six buffers, now buf_16, still drove such wires and their
# ports missed setup by up to 3.6 ns. Each port buffer whose output slew is still over
# FLOW_MAX_SLEW, or whose port still misses setup, is taken out where every load that it
# drives lies within PORT_STUB_REACH of the port, so that the port drives them over a stub
# as the finish stage meant; the port's net is routed again. Others are named in the
# record. With nothing to take out the session ends without writing. The stage runs in
# rounds, each on a new extraction, until a round takes nothing out.
if {$stage eq "port_stub"} {
  set limit $::env(FLOW_MAX_SLEW)
  set reach $::env(PORT_STUB_REACH)
  set record [open $level/reports/port_stub.txt w]
  set count 0
  set taken_ports {}
  sta::worst_slack_cmd max
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^port_buffer\d+$} $name]} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set bterm [$block findBTerm [$input_net getName]]
    if {$bterm eq "NULL"} continue
    set port [get_ports [$bterm getName]]
    set slew [get_property [get_pins $name/X] slew_max]
    set slack [port_setup_slack $port]
    if {$slew <= $limit && $slack >= 0} continue
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest 0
    foreach term [$output_net getITerms] {
      if {[$term getInst] eq $inst} continue
      set load_box [[$term getInst] getBBox]
      set dx [expr {max(0, max([$load_box xMin] - $port_x, $port_x - [$load_box xMax]))}]
      set dy [expr {max(0, max([$load_box yMin] - $port_y, $port_y - [$load_box yMax]))}]
      set farthest [expr {max($farthest, [ord::dbu_to_microns [expr {$dx + $dy}]])}]
    }
    if {$farthest > $reach} {
      puts $record [format "left %s %s: slew %.3f ns, setup from the port %.3f ns, a load %.1f um from the port" \
        $name [$bterm getName] $slew $slack $farthest]
      continue
    }
    # the cell leaves the list of locked cells before it is destroyed, since legalisation
    # reads every cell on that list afterwards
    set kept {}
    foreach {locked_inst locked_master} $unchanged {
      if {$locked_inst ne $inst} {
        lappend kept $locked_inst $locked_master
      }
    }
    set unchanged $kept
    take_out $name
    lappend taken_ports [$bterm getName]
    puts $record [format "taken out %s %s: slew %.3f ns, setup from the port %.3f ns, loads within %.1f um of the port" \
      $name [$bterm getName] $slew $slack $farthest]
    incr count
  }
  # A port that drove its loads itself before this round and still misses setup loses each antenna diode on
  # its net that lies beyond PORT_STUB_REACH of the port: such a diode was put beside a
  # buffer's input for the long wire that the buffer's place called for, and it keeps the
  # port's net as long. The antenna rounds after routing add what the new wire needs.
  set diodes 0
  foreach port [get_ports -filter "direction == input"] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [$bterm getName] in $taken_ports} continue
    set net [$bterm getNet]
    set buffered 0
    foreach term [$net getITerms] {
      if {[regexp {^port_buffer\d+$} [[$term getInst] getName]]} {
        set buffered 1
      }
    }
    if {$buffered || [port_setup_slack $port] >= 0} continue
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[[$inst getMaster] getName] ne $::env(ANTENNA_CELL)} continue
      set load_box [$inst getBBox]
      set dx [expr {max(0, max([$load_box xMin] - $port_x, $port_x - [$load_box xMax]))}]
      set dy [expr {max(0, max([$load_box yMin] - $port_y, $port_y - [$load_box yMax]))}]
      set distance [ord::dbu_to_microns [expr {$dx + $dy}]]
      if {$distance <= $reach} continue
      set kept {}
      foreach {locked_inst locked_master} $unchanged {
        if {$locked_inst ne $inst} {
          lappend kept $locked_inst $locked_master
        }
      }
      set unchanged $kept
      puts $record [format "diode taken out %s on %s, %.1f um from the port" [$inst getName] [get_full_name $port] $distance]
      odb::dbInst_destroy $inst
      incr diodes
    }
  }
  puts $record "cells $count"
  puts $record "diodes $diodes"
  close $record
  puts "port_stub: $count port buffers and $diodes antenna diodes taken out"
  if {!$count && !$diodes} {
    exit
  }
}

if {$corner eq "slow" && $stage ni {balance finish hold_final port_drive port_stub}} {
  # In shift mode each reset pin is timed as a clk_core or clk_smp input, and the
  # synchronizers at the split are clocked about 0.9 ns after the mean arrival that its
  # input delay counts from, so their removal check fails by up to 0.5 ns. Two delay cells
  # in front of each synchronizer cover that; the functional bound on the pin is 9.5 ns.
  foreach domain {core cfg smp fmt} {
    set names [list u_clkrst.u_${domain}_sync.stage1_reg/RESET_B u_clkrst.${domain}_sync_n_reg/RESET_B]
    foreach stage {1 2} {
      set nets [lsort -unique [lmap pin $names {get_full_name [get_nets -of_objects [get_pins $pin]]}]]
      if {[llength $nets] != 1} {
        error "the $domain synchronizer's reset pins are on [llength $nets] nets"
      }
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [lindex $nets 0] -load_pins $names \
        -buffer_name reset_delay_${domain}_$stage -net_name reset_delay_${domain}_$stage
    }
  }

  # A register on a branch net of a clock tree shares it with the input capacitance of the
  # next buffers, and one such clock pin reached 163 ps of slew at the typical corner
  # against 150. Each gets a buffer of its own beside it.
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set registers {}
    set branch 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf_* [$inst getName]] && [$term isInputSignal]} {
        set branch 1
      } elseif {[[$term getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
        lappend registers "[$inst getName]/CLK"
      }
    }
    if {!$branch} continue
    foreach pin $registers {
      set box [[$block findITerm $pin] getBBox]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clock_pin_buffer_$count -net_name clock_pin_buffer_$count
      incr count
    }
  }
  puts "repair: $count registers moved off clock branch nets"

  # capacitance at the top memories' outputs and the flow's slew bound
  repair_design

  # Sign-off's extraction reads the memories' output nets up to about 14 fF above the
  # flow's, and resizing cannot help a macro pin. A buffer goes beside each output pin that
  # comes within 20 fF of its limit (64 fF), so the macro drives only the stub to it.
  set outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*"] -filter "direction == output"]
  set_max_capacitance 0.044 [current_design]
  set report [sta::redirect_string_begin; report_check_types -max_capacitance -violators; sta::redirect_string_end]
  set_max_capacitance 1.0 [current_design]
  set count 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [lsearch -exact [lmap item $outputs {get_full_name $item}] $name] < 0} continue
    set net [get_nets -of_objects $pin]
    set loads [lmap item [get_pins -of_objects $net -filter "direction == input"] {get_full_name $item}]
    set box [[$block findITerm $name] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins $loads \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name memory_output_buffer_$count -net_name memory_output_buffer_$count
    incr count
  }
  puts "repair: $count memory outputs buffered"
}

# Sign-off holds every register clock pin to 150 ps of slew at the typical corner, and
# after the other sessions three registers at the far ends of leaf nets read up to 168 ps.
# Each register clock pin over 135 ps at typical gets a buffer of its own beside it.
if {$corner eq "typ"} {
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match sg13g2_* [[[$pin instance] cell] name]]} continue
    if {[get_property $pin slew_max] <= 0.135} continue
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clock_slew_buffer_$count -net_name clock_slew_buffer_$count
    incr count
  }
  puts "repair: $count register clock pins over 135 ps given a buffer"
}

# Hold in both modes. The session reads the functional constraints with scan_en and
# test_mode free, so shift paths through the scan muxes are seen too. Shift mode also times
# some ports against another clock (the register interface's outputs against clk_core, not
# clk_cfg), so a second pass adds each minimum port delay of the shift constraints whose
# clock the functional constraints don't give that port. They stay for the rest of the
# session, which only places diodes, routes and reports, because OpenSTA can't take away an
# input delay with a reference pin. The balance session changes the clock alone and leaves
# hold to the sessions after it.
proc add_shift_port_delays {} {
  set shift_delays [mode_port_delays constraints/brr_top_shift.sdc]
  set func_delays [mode_port_delays $::env(SDC_FILE)]
  set added 0
  foreach {key value} $shift_delays {
    lassign $key direction range clock port
    if {$range ne "-min" || [dict exists $func_delays $key]} continue
    set_${direction}_delay {*}[at_mean_arrival $clock] -min $value -add_delay [get_ports $port]
    incr added
  }
  puts "repair: $added shift-mode port delays added for the second hold pass"
}

if {$stage ni {balance finish hold_final port_drive port_stub}} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
  add_shift_port_delays
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
}

proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e9}]
}

# endpoints and their startpoints, taken before any edit, since an edit frees the paths
proc short_ends {margin} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    if {[get_property $end slack] < $margin} {
      set pin [get_property $end endpoint]
      lappend ends [list $pin [get_full_name [get_property $end startpoint]] [get_property $end slack]]
    }
  }
  return $ends
}

# A cell goes in front of the endpoint pin alone, the smallest first. It is taken out again
# where it would leave the endpoint's setup slack at this corner negative, and the reason
# is returned; an empty reason means the margin is met.
proc delay_endpoint {pin margin} {
  if {[$pin is_top_level_port]} {
    return "output port, whose net is left to repair_timing"
  }
  set name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return "endpoint pin on no net"
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set setup_before [pin_slack $pin max]
  set hold_before [pin_slack $pin min]
  set masters {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
  foreach master $masters {
    set cell [insert_buffer -buffer_cell $master -net [get_full_name $net] -load_pins [list $pin] \
      -location $location -buffer_name hold_final_delay -net_name hold_final_delay_net]
    set cell_name [get_full_name $cell]
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    if {$setup < 0} {
      take_out $cell_name
      return [format "setup: %s would take the setup slack from %.3f to %.3f ns (hold %.3f to %.3f ns)" \
        $master $setup_before $setup $hold_before $hold]
    }
    if {$hold >= $margin} {
      puts [format "hold_final: %s ahead of %s, hold %.3f to %.3f ns, setup %.3f to %.3f ns" \
        $master $name $hold_before $hold $setup_before $setup]
      incr ::delay_cells
      return ""
    }
    if {$master ne [lindex $masters end]} {
      take_out $cell_name
    }
  }
  incr ::delay_cells
  return [format "short: %s leaves %.3f ns of hold slack" [lindex $masters end] $hold]
}

proc instance_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      incr count
    }
  }
  return $count
}

# Hold after every other session's routing, on sign-off's extraction at this corner, with
# each mode's case analysis: the functional constraints as they stand, then scan enable and
# test mode high with the shift-mode port delays added. A mode under the margin gets
# repair_timing and then a delay cell at each endpoint still short. Each endpoint left
# under the margin goes into the record with its reason, and the database is written only
# when something was added. The shift-mode figures follow the functional pass's repairs.
if {$stage eq "hold_final"} {
  set margin $::env(ECO_HOLD_MARGIN)
  set ::delay_cells 0
  set count_before [instance_count]
  set record [open $level/reports/hold_final_$corner.txt w]
  foreach mode {func shift} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
    if {$mode eq "shift"} {
      add_shift_port_delays
    }
    set worst [worst_hold]
    puts $record [format "worst %s found %.4f" $mode $worst]
    puts [format "hold_final %s %s: worst hold %.4f ns against %.3f ns" $corner $mode $worst $margin]
    if {$worst >= $margin} continue

    begin_edits
    repair_timing -hold -hold_margin $margin -max_buffer_percent 5
    foreach end [short_ends $margin] {
      lassign $end pin start slack
      set name [get_full_name $pin]
      set reason [delay_endpoint $pin $margin]
      if {$reason eq ""} continue
      if {![$pin is_top_level_port]} {
        set slack [pin_slack $pin min]
      }
      puts $record [format "left %s %s %s %.4f %s" $mode $name $start $slack $reason]
      puts "hold_final $corner $mode: $name left, $reason"
    }
    set worst [worst_hold]
    puts $record [format "worst %s repaired %.4f" $mode $worst]
    puts [format "hold_final %s %s: worst hold %.4f ns after repair, before routing" $corner $mode $worst]
  }
  set added [expr {[instance_count] - $count_before}]
  puts $record "delay_cells $::delay_cells"
  puts $record "cells $added"
  close $record
  puts "hold_final $corner: $added cells added, $::delay_cells of them delay cells ahead of endpoints"
  if {!$added} {
    exit
  }
}

add_diodes $targets
legalize_changed $unchanged
foreach name [lsort -unique $resized_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_changed $before $level/reports/${stage}_drc.rpt

# at most two more rounds for the inputs still over the antenna ratio
if {$corner eq "fast" || $stage in {finish hold_final port_drive port_stub}} {
  antenna_rounds $level $stage 2
}
check_antennas -report_file $level/reports/eco_antennas.rpt
write_eco $level
report_stage $::env(STAGE)
