set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc pin_location {pin} {
  set box [$pin getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc net_loads {name} {
  return [get_pins -of_objects [get_nets $name] -filter "direction == input"]
}

# one repeater on a clock net, driving the given loads (all of them if none are given)
# insert_buffer appends a number to the names that it is given. The tree builder skips a
# net whose driver is one of its own buffers, so the taps that it starts from are smaller
# buffers that it doesn't use.
set ::trunk_cells {}
proc repeater {net name x y {loads {}} {cell sg13g2_buf_16}} {
  set options [list -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  if {[llength $loads]} {
    set cell [insert_buffer {*}$options -load_pins $loads]
  } else {
    set cell [insert_buffer {*}$options -net [get_nets $net]]
  }
  set cell [get_full_name $cell]
  lappend ::trunk_cells $cell
  return [get_name [get_nets -of_objects [get_pins $cell/X]]]
}

# partitions, their clock pins and the split point between the inner two
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "brr_beam"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
foreach name $partitions clock_index {0 1 2 3} {
  dict set core_pin $name [pin_location [[$block findInst $name] findITerm clk_core]]
  dict set smp_pin $name [pin_location [[$block findInst $name] findITerm clk_smp]]
}
set inner_west [lindex [dict get $core_pin [lindex $partitions 1]] 0]
set inner_east [lindex [dict get $core_pin [lindex $partitions 2]] 0]
set pitch [expr {$inner_east - $inner_west}]
set split_x [expr {($inner_west + $inner_east) / 2.0}]
set partition_top [lindex [dict get $core_pin [lindex $partitions 0]] 1]
set core_lane [expr {$partition_top + 30.0}]
set smp_lane [expr {$partition_top + 60.0}]
set split_y [expr {$partition_top + 50.0}]

# trunks from the west pins to the split point
# The strip's north edge holds the top memories from about x = 1,800, so the trunks turn
# south ahead of them, with a repeater every 1.0 to 1.5 mm.
proc west_trunk {clock lane_offset loads} {
  global split_x split_y
  lassign [port_location $clock] port_x port_y
  repeater $clock ${clock}_trunk_0 [expr {$port_x + 20.0}] [expr {$port_y - $lane_offset}] $loads
  repeater $clock ${clock}_trunk_1 1100.0 [expr {2400.0 - $lane_offset}] $loads
  repeater $clock ${clock}_trunk_2 2100.0 [expr {2000.0 - $lane_offset}] $loads
  return [repeater $clock ${clock}_split [expr {$split_x - 40.0}] [expr {$split_y + $lane_offset}] $loads]
}

# post-split trunks, one per partition, each three repeaters and four equal legs of half a
# partition pitch; the inner two run out one pitch and back, so that all four see the same
# wire and the same repeaters ahead of the partition's pin
proc partition_trunk {net clock partition pin_x lane} {
  global split_x pitch
  set direction [expr {$pin_x < $split_x ? -1.0 : 1.0}]
  set leg_1 [expr {$split_x + $direction * $pitch / 2.0}]
  set leg_2 [expr {$split_x + $direction * $pitch}]
  set load [get_pins $partition/$clock]
  set net [repeater $net ${clock}_${partition}_leg_0 $split_x $lane $load]
  set net [repeater $net ${clock}_${partition}_leg_1 $leg_1 $lane $load]
  set net [repeater $net ${clock}_${partition}_leg_2 $leg_2 $lane $load]
  return $net
}

# cells that drive a pin, through combinational logic up to a depth
proc fanin_cells {pin depth} {
  set cells {}
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[string match *df* [get_property $cell ref_name]]} continue
    lappend cells [get_full_name $cell]
    if {$depth > 1} {
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        lappend cells {*}[fanin_cells $input [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $cells]
}

# clk_core: the partition clock gates sit at the split, each followed by its own trunk
# The clk_cfg gate, the divider that enables it with its next-state logic, and the cfg and
# smp reset synchronizers with their bypass muxes move to the split too, so that clk_cfg
# starts where the top's tree does and the resets start among their loads.
set core_split [west_trunk clk_core 0.0 [net_loads clk_core]]
set early_pins {u_clkrst.u_cg?.u_gate/CLK u_clkrst.u_cfg_gate.u_gate/CLK}
set top_loads {}
foreach pin [net_loads $core_split] {
  set name [get_full_name $pin]
  set early 0
  foreach pattern $early_pins {
    if {[string match $pattern $name]} {
      set early 1
    }
  }
  if {!$early} {
    lappend top_loads $pin
  }
}
set core_top [repeater $core_split clk_core_top [expr {$split_x + 40.0}] $split_y $top_loads sg13g2_buf_2]
set core_tap [lindex $::trunk_cells end]
set phase_register [get_cells -of_objects [get_pins -of_objects [get_nets cfg_phase] \
  -filter "direction == output"]]
while {![string match *df* [get_property $phase_register ref_name]]} {
  set phase_register [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
    [get_pins -of_objects $phase_register -filter "direction == input"]] -filter "direction == output"]]
}
set divider_cells [list u_clkrst.divider_reg u_clkrst.divider_run_reg [get_full_name $phase_register] \
  u_clkrst.u_cfg_gate.u_gate u_clkrst.u_cfg_sync.stage1_reg u_clkrst.cfg_sync_n_reg]
foreach register [lrange $divider_cells 0 2] {
  lappend divider_cells {*}[fanin_cells [get_pins $register/D] 2]
}
foreach register {u_clkrst.cfg_sync_n_reg u_clkrst.smp_sync_n_reg} {
  foreach pin [net_loads [get_name [get_nets -of_objects [get_pins $register/Q]]]] {
    lappend divider_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set divider_cells [lsort -unique $divider_cells]
set offset 60.0
foreach cell $divider_cells {
  place_inst -name $cell -location [list [expr {$split_x + $offset}] [expr {$split_y + 10.0}]] -status PLACED
  set offset [expr {$offset + 8.0}]
}

# the tie cells of moved synchronizers' first stages follow them
proc follow_ties {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach cell $cells {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set tie [get_cells -of_objects $driver]
        if {[get_property $tie ref_name] in {sg13g2_tiehi sg13g2_tielo}} {
          set location [[[ord::get_db_block] findInst $cell] getLocation]
          place_inst -name [get_full_name $tie] -location [list [expr {[lindex $location 0] / double($dbu)}] \
            [expr {[lindex $location 1] / double($dbu) + 3.78}]] -status PLACED
        }
      }
    }
  }
}
follow_ties $divider_cells

# each tap starts with a balance buffer, ahead of which the chain after the tree is added
repeater $core_split clk_core_balance [expr {$split_x + 30.0}] [expr {$split_y + 20.0}] [get_pins $core_tap/A] \
  sg13g2_buf_2
set core_balance [lindex $::trunk_cells end]
repeater $core_split clk_cfg_balance [expr {$split_x + 50.0}] [expr {$split_y + 20.0}] \
  [get_pins u_clkrst.u_cfg_gate.u_gate/CLK] sg13g2_buf_2
set cfg_balance [lindex $::trunk_cells end]

foreach partition $partitions index {0 1 2 3} {
  set gate u_clkrst.u_cg$index.u_gate
  place_inst -name $gate -location [list [expr {$split_x - 20.0}] [expr {$split_y - 10.0 * $index}]] -status PLACED
  set gated [get_name [get_nets -of_objects [get_pins $gate/GCLK]]]
  partition_trunk $gated clk_core $partition [lindex [dict get $core_pin $partition] 0] \
    [expr {$core_lane + 3.8 * $index}]
}

# clk_smp: its reset synchronizer moves to the split, next to the partitions that it releases
set smp_sync [get_pins {u_clkrst.u_smp_sync.stage1_reg/CLK u_clkrst.smp_sync_n_reg/CLK}]
set smp_split [west_trunk clk_smp 20.0 [concat [get_pins u_beam*/clk_smp] $smp_sync]]
foreach cell {u_clkrst.u_smp_sync.stage1_reg u_clkrst.smp_sync_n_reg} offset {60.0 75.0} {
  place_inst -name $cell -location [list [expr {$split_x + $offset}] [expr {$split_y + 30.0}]] -status PLACED
}
follow_ties {u_clkrst.u_smp_sync.stage1_reg u_clkrst.smp_sync_n_reg}
repeater $smp_split clk_smp_balance [expr {$split_x + 30.0}] [expr {$split_y + 40.0}] $smp_sync sg13g2_buf_2
set smp_balance [lindex $::trunk_cells end]
foreach partition $partitions index {0 1 2 3} {
  set pin [get_pins $partition/clk_smp]
  set start [repeater $smp_split clk_smp_${partition}_start $split_x [expr {$smp_lane + 3.8 * $index}] $pin]
  partition_trunk $start clk_smp $partition [lindex [dict get $smp_pin $partition] 0] \
    [expr {$smp_lane + 3.8 * $index}]
}

# clk_fmt: a trunk to the FIFO at the north edge's centre
lassign [port_location clk_fmt] port_x port_y
set net [repeater clk_fmt clk_fmt_trunk_0 [expr {$port_x + 20.0}] [expr {$port_y - 40.0}]]
set net [repeater $net clk_fmt_trunk_1 1100.0 2440.0]
set fmt_top [repeater $net clk_fmt_top 2300.0 2440.0 {} sg13g2_buf_2]

# legal sites for the trunk, then held for the rest of the flow
detailed_placement
foreach name $::trunk_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
# the tree builder moves the clk_cfg gate to the middle of clk_cfg's registers unless held
foreach index {0 1 2 3} {
  [$block findInst u_clkrst.u_cg$index.u_gate] setPlacementStatus FIRM
}
foreach name [concat $divider_cells u_clkrst.u_smp_sync.stage1_reg u_clkrst.smp_sync_n_reg] {
  [$block findInst $name] setPlacementStatus FIRM
}

# nets for the tree builder: the taps and every net behind a clock gate on them, clk_cfg's
# among them; the trunks themselves are left as placed
set tree_nets [list $core_top $fmt_top]
foreach inst [get_cells -hierarchical *] {
  set master [get_name [get_property $inst liberty_cell]]
  if {$master ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
  if {[string match u_clkrst.u_cg?.u_gate [get_full_name $inst]]} continue
  lappend tree_nets [get_name [get_nets -of_objects [get_pins [get_full_name $inst]/GCLK]]]
}
puts "trunk cells [llength $::trunk_cells], tree nets [llength $tree_nets]"

# The top's registers meet the partitions' registers, so after the tree a chain of small
# buffers ahead of each tap delays the top's registers on that clock to the partitions' mean
# arrival, which is the pin's arrival plus the view's own insertion delay. clk_cfg is then
# brought to the top's clk_core registers the same way.
proc view_insertion {clock} {
  set view [open $::env(BLOCK_DIR)/brr_beam_slow.lib]
  set text [read $view]
  close $view
  set start [string first "pin(\"$clock\")" $text]
  set start [string first max_clock_tree_path $text $start]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
    error "no insertion delay for $clock in the partition's slow view"
  }
  return $value
}

proc mean_latency {pins clock} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set value [pin_latency [get_full_name $pin] $clock slow]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "no arrival of $clock at [llength $pins] pins"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# a chain of small buffers ahead of the loads, until the measured mean reaches the target
proc balance_chain {loads name target measure} {
  set location [list $::split_x [expr {$::split_y + 20.0}]]
  set mean [{*}$measure]
  set step 0.1
  for {set round 0} {$round < 4} {incr round} {
    puts [format "balance %s round %d: %.3f ns against %.3f ns" $name $round $mean $target]
    set count [expr {int(floor(($target - $mean) / $step))}]
    if {$count < 1} break
    for {set index 0} {$index < $count} {incr index} {
      set cell [insert_buffer -buffer_cell sg13g2_buf_2 -location $location -buffer_name ${name}_delay \
        -net_name ${name}_delay_net -load_pins $loads]
      lappend ::trunk_cells [get_full_name $cell]
    }
    estimate_parasitics -placement
    set previous $mean
    set mean [{*}$measure]
    set step [expr {max(0.05, ($mean - $previous) / $count)}]
  }
  return $mean
}

proc partition_latency {clock} {
  return [expr {[mean_latency [get_pins u_beam*/$clock] $clock] + [view_insertion $clock]}]
}

# The tree builder leaves some roots of gated nets, given to it by name, driving up to 32
# registers, over the library's fanout limit of 8; their loads are split among new buffers.
proc split_clock_fanout {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach cell [get_cells clkbuf_*] {
    set output [get_pins [get_full_name $cell]/X]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] <= 8} continue
    set placed {}
    foreach pin $loads {
      set location [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
      lappend placed [list [lindex $location 0] [lindex $location 1] $pin]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {([llength $placed] + 7) / 8}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set start 0} {$start < [llength $placed]} {incr start $size} {
      set group [lrange $placed $start [expr {$start + $size - 1}]]
      set pins {}
      set x 0
      set y 0
      foreach entry $group {
        lappend pins [lindex $entry 2]
        set x [expr {$x + [lindex $entry 0]}]
        set y [expr {$y + [lindex $entry 1]}]
      }
      set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -location $location -buffer_name clock_split \
        -net_name clock_split_net -load_pins $pins
      incr count
    }
  }
  puts "clock fanout: $count buffers added"
}

proc balance_top_clocks {} {
  split_clock_fanout
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni [::clock_arrival::macros]} {
      lappend registers $pin
    }
  }
  set core [balance_chain [get_pins $::core_balance/A] clk_core_balance [partition_latency clk_core] \
    [list mean_latency $registers clk_core]]
  balance_chain [get_pins $::cfg_balance/A] clk_cfg_balance $core [list mean_latency $registers clk_cfg]
  balance_chain [get_pins $::smp_balance/A] clk_smp_balance [partition_latency clk_smp] \
    [list mean_latency $registers clk_smp]
  # once the tree is built nothing moves the trunks on purpose, and legalization may then
  # shift any of them for the repair buffers around; repair must not resize them, and
  # global_connect skips cells that are marked so, which therefore join the supplies first
  foreach name [concat $::trunk_cells $::divider_cells u_clkrst.u_cg0.u_gate u_clkrst.u_cg1.u_gate \
      u_clkrst.u_cg2.u_gate u_clkrst.u_cg3.u_gate] {
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  global_connect
  set_dont_touch [get_cells $::trunk_cells]
  estimate_parasitics -placement
}
