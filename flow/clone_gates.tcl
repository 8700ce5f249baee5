# Synthesis makes one clock gate for each enable, however far its registers spread, and the
# tree builder then hangs them on a tree of their own up to five levels deep below the
# gate, so they arrive well after the free registers. Each gate here gets one copy for
# every cluster of at most GATE_CLUSTER_SIZE of its registers, split by location, so that
# every gated tree is one leaf level deep. A cluster also spans at most GATE_CLUSTER_EXTENT
# um each way, so that no copy reaches across the strip.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split a list of {iterm x y} across its longer side, at the widest gap near the middle,
# until each part is small in count and in extent
proc split_sinks {sinks size extent} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width <= $extent && $height <= $extent} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set count [llength $sorted]
  set cut [expr {$count / 2}]
  set widest -1
  for {set at [expr {$count / 4}]} {$at <= $count - $count / 4 && $at < $count} {incr at} {
    if {$at == 0} continue
    set gap [expr {[lindex $sorted $at $index] - [lindex $sorted [expr {$at - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $at
    }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $extent] \
    [split_sinks [lrange $sorted $cut end] $size $extent]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[string match u_clkrst.* [$inst getName]]} continue
  lappend gates $inst
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks [list $iterm {*}[sink_location $iterm]]
  }
  set clusters [split_sinks $sinks $::env(GATE_CLUSTER_SIZE) [expr {$::env(GATE_CLUSTER_EXTENT) * $dbu}]]
  if {[llength $clusters] < 2} continue

  # the first cluster stays on the gate, the others get a copy each at their centre
  set master [$gate getMaster]
  set inputs {}
  foreach pin {CLK GATE SCE} {
    dict set inputs $pin [[$gate findITerm $pin] getNet]
  }
  set number 0
  foreach cluster [lrange $clusters 1 end] {
    incr number
    set name [$gate getName]_copy$number
    set copy [odb::dbInst_create $block $master $name]
    dict for {pin net} $inputs {
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block ${name}_clock]
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $cluster {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    incr copies
  }

  # the gate itself moves to the centre of the registers that it keeps
  set x 0
  set y 0
  foreach sink [lindex $clusters 0] {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  set count [llength [lindex $clusters 0]]
  $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
}
puts "clock gates [llength $gates], copies added $copies"
