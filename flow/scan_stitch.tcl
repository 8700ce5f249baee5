set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# one chain per clock domain (clk_cfg shifts on clk_core in test mode), from the north edge down through rows 40 um high, left to
# right in one row and back in the next, so that it crosses each macro row only once
set band [expr {40 * $dbu}]
set index 0
foreach clocks $::env(SCAN_CHAINS) {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clocks] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set location [$inst getLocation]
    set row [expr {[lindex $location 1] / $band}]
    set along [expr {$row % 2 ? [lindex $location 0] : -[lindex $location 0]}]
    lappend flops [list $row $along $inst]
  }
  set flops [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $flops]]

  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$index]
    [$block findBTerm scan_in\[$index\]] connect $previous
  }
  foreach entry $flops {
    set inst [lindex $entry 2]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # the chain's last flop drives scan_out through a buffer, in place of the RTL's tie
  # the tie's net keeps the port's name, and a netlist would then join the tie to the port
  set port [$block findBTerm scan_out\[$index\]]
  set tie [$port getNet]
  $port disconnect
  if {$tie ne "NULL" && [$tie getName] eq [$port getName]} {
    $tie rename scan_out_tie_$index
  }
  set net [odb::dbNet_create $block scan_out_$index]
  $port connect $net
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[[lindex $flops end 2] getLocation]
  $buffer setPlacementStatus PLACED
  puts "$clocks chain: [llength $flops] flops, scan_in\[$index\] to scan_out\[$index\]"
  incr index
}
