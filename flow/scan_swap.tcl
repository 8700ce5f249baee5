set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# synchronizer stages stay plain, so that no chain runs through a metastable first stage:
# the first stage by its name, the second as the flop that the first one drives
set synchronizer {}
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)stage1(\[\d+\])?_reg$} [string map {\\ ""} [$inst getName]]]} continue
  lappend synchronizer [$inst getName]
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend synchronizer [[$iterm getInst] getName]
    }
  }
}

# every other flop becomes its scan twin, with the same name and connections
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $cell -> only_q size]} continue
  set name [$inst getName]
  if {$name in $synchronizer} continue

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp${only_q}_$size] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $synchronizer] synchronizer stages kept plain"
