# the drop-in layout's first M8 strap of VDD moved one M8 track step up
set swire [lindex [[$block findNet VDD] getSWires] 0]
set strap ""
foreach sbox [$swire getWires] {
  if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
    set strap $sbox
    break
  }
}
if {$strap eq ""} { error "no M8 strap of VDD" }
set layer [$strap getTechLayer]
set shape [$strap getWireShapeType]
set x0 [$strap xMin]
set x1 [$strap xMax]
set y0 [expr {[$strap yMin] + 80}]
set y1 [expr {[$strap yMax] + 80}]
odb::dbSBox_destroy $strap
odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
