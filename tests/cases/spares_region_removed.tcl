# every spare group centred in the north-west quarter of the core is taken out
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d\d)_} [$inst getName] -> group]} { dict lappend members $group $inst }
}
set removed {}
dict for {group insts} $members {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {$x / [llength $insts] < $middle_x && $y / [llength $insts] > $middle_y} {
    foreach inst $insts { odb::dbInst_destroy $inst }
    lappend removed $group
  }
}
if {![llength $removed]} {
  error "no spare group in the north-west quarter of the core"
}
puts "case: groups [join $removed {, }] removed"
