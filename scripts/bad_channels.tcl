set source $::env(DATABASE)
set copy $::env(BAD_DATABASE)
set fault $::env(FAULT)

read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move {name dx} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $::dbu)}] $y
  $inst setPlacementStatus $status
}

switch $fault {
  wide_channel {
    move u_beam3 15
  }
  overlap {
    move u_beam2 -40
  }
  default {
    error "unknown fault $fault"
  }
}

file mkdir [file dirname $copy]
write_db $copy
puts "wrote $copy with fault $fault"
