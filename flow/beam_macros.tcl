set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# buffer macros: the bottom row is mirrored so that its pins face up, the top row keeps
# its pins down, and every pin edge lines the central band
set places {
  u_buf0 {14 200 MX north}
  u_buf1 {760 200 R180 north}
  u_buf2 {14 1195 R0 south}
  u_buf3 {760 1195 MY south}
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set wrapper [lindex [split $name .] 0]
  if {![dict exists $places $wrapper]} {
    error "macro $name has no place in the floorplan"
  }
  lassign [dict get $places $wrapper] x y orientation facing

  # on the site and row grid
  set x [expr {$core_x + round(($x - $core_x) / 0.48) * 0.48}]
  set y [expr {$core_y + round(($y - $core_y) / 3.78) * 3.78}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  # every signal pin must sit on the edge that faces the band
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {$facing eq "north"} {
      set gap [expr {[$box yMax] - [$pin yMax]}]
    } else {
      set gap [expr {[$pin yMin] - [$box yMin]}]
    }
    if {$gap > $dbu} {
      error "$name pin [[$iterm getMTerm] getName] is [expr {$gap / double($dbu)}] um off its $facing edge"
    }
  }
  puts [format "placed %s at %.2f %.2f %s, pins facing %s" $name $x $y $orientation $facing]
}

# keep-outs: rows are cut 8 um above and below each macro and 31 um at its sides, which
# empties the column channel; it then carries wires only, with no rail vias in its tracks
cut_rows -halo_width_x 31 -halo_width_y 8 -row_min_width 20

# channel between the columns in each macro row
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] < [$core yMax] / 2 ? "bottom" : "top"}]
  dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {row boxes} $rows {
  lassign [lsort -integer -index 0 $boxes] left right
  set channel [odb::dbBlockage_create $block [lindex $left 2] [lindex $left 1] \
    [lindex $right 0] [lindex $right 3]]
  $channel setSoft
  set ::channel_center [expr {([lindex $left 2] + [lindex $right 0]) / 2.0 / $dbu}]
  puts "$row channel from [expr {[lindex $left 2] / double($dbu)}] to [expr {[lindex $right 0] / double($dbu)}] um"
}
