# clock networks of a routed database, one row per clock cell and one per sink
# usage: DATABASE=build/beam/7_eco.odb OUTPUT=tree.tsv openroad -no_init -exit scripts/clock_tree.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire length] / double($::dbu)}]
}

proc location {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  return [format "%.1f\t%.1f" $x $y]
}

# a clock cell passes the clock from its input to its output
proc clock_output {inst iterm} {
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && $pin eq "A"} {
    return [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
  }
  if {[regexp {^sg13g2_(s?lgcp)} $master] && $pin eq "CLK"} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {^sg13g2_mux2} $master] && $pin in {A0 A1}} {
    return [$inst findITerm X]
  }
  return ""
}

set out [open $::env(OUTPUT) w]
puts $out "kind\tclock\tname\tmaster\tpin\tparent\tlevel\tx\ty\twire_um"

proc walk {clock net parent level} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [clock_output $inst $iterm]
    if {$output ne ""} {
      set next [$output getNet]
      set wire [expr {$next eq "NULL" ? 0.0 : [wire_um $next]}]
      puts $::out "cell\t$clock\t[$inst getName]\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t$parent\t$level\t[location $inst]\t$wire"
      if {$next ne "NULL"} {
        walk $clock $next [$inst getName] [expr {$level + 1}]
      }
    } else {
      puts $::out "sink\t$clock\t[$inst getName]\t[[$inst getMaster] getName]\t[[$iterm getMTerm] getName]\t$parent\t$level\t[location $inst]\t0"
    }
  }
}

foreach clock $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "no port $clock"
  }
  set net [$bterm getNet]
  puts $out "port\t$clock\t$clock\tport\t-\t-\t0\t0\t0\t[wire_um $net]"
  walk $clock $net $clock 1
}
close $out
