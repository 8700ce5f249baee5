# The partitions' abstracts carry no antenna figures, so wires of the top that end on a
# partition pin would charge gates that no repair sees. A diode goes beside each partition
# input and beside each gate that a partition output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set targets {}
    if {[$term isInputSignal] || [[$term getMTerm] getIoType] eq "INPUT"} {
      lappend targets $term
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst && [[$load getMTerm] getIoType] eq "INPUT" && \
            ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      set box [$target getBBox]
      set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
      $diode setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "partition diodes $diodes"
if {$diodes} {
  detailed_placement
  global_connect
}
