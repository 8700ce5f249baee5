read_db $::env(LEVEL_DIR)/$::env(ABSTRACT_DB)

# the database is not routed yet, so its signal layers are reserved over the whole outline;
# on the pin layer a band along the north and south edges stays open for pin access
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {round(1.0 * $dbu)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set bottom [$die yMin]
  set top [$die yMax]
  if {$layer eq "Metal2"} {
    set bottom [expr {$bottom + $band}]
    set top [expr {$top - $band}]
  }
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] $bottom [$die xMax] $top
}

write_abstract_lef $::env(LEVEL_DIR)/$::env(DESIGN).lef
