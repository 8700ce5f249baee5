read_db $::env(LEVEL_DIR)/$::env(IMAGE_DB)
set block [ord::get_db_block]

# IMAGE_NAMES adds each standard cell's name, for colouring by unit, and leaves physical
# cells out. The boxes can go elsewhere than the level's folder, so that a finished
# database is only read.
set names [expr {[info exists ::env(IMAGE_NAMES)] && $::env(IMAGE_NAMES)}]
set boxes $::env(LEVEL_DIR)/image.txt
if {[info exists ::env(IMAGE_BOXES)] && $::env(IMAGE_BOXES) ne ""} {
  set boxes $::env(IMAGE_BOXES)
}

# outlines of the die, macros, cells, flops, blockages and pins, in database units
proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set out [open $boxes w]
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    if {$names} {
      set kind [expr {[string match RM_IHPSG13_* [$master getName]] ? "memory" : "partition"}]
      puts $out "[box_line $kind [$inst getBBox]] [$inst getName]"
      continue
    }
  } elseif {$names && [$master getType] ne "CORE"} {
    continue
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  if {$names} {
    puts $out "[box_line $kind [$inst getBBox]] [$inst getName]"
  } else {
    puts $out [box_line $kind [$inst getBBox]]
  }
}

# the memories inside each placed partition, from the partition's own database
if {[info exists ::env(IMAGE_PARTITION_DB)] && $::env(IMAGE_PARTITION_DB) ne ""} {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $::env(IMAGE_PARTITION_DB)
  set partition_block [[$partition_db getChip] getBlock]
  set outline [$partition_block getDieArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne [$partition_block getName]} continue
    lassign [$inst getLocation] left bottom
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "[$inst getName] is placed $orient, which this picture does not draw"
    }
    foreach inner [$partition_block getInsts] {
      if {![[$inner getMaster] isBlock]} continue
      set box [$inner getBBox]
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {[$outline xMax] - $x1}] [expr {[$outline xMax] - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {[$outline yMax] - $y1}] [expr {[$outline yMax] - $y0}]] y0 y1
      }
      puts $out "partition_memory [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}] [$inst getName]/[$inner getName]"
    }
  }
}

foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [box_line region $box]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
