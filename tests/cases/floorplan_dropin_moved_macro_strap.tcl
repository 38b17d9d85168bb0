# an M5 strap of VDD over u_state.u_ranges_a.u_macro moved one M5 track step east
set macro [[$block findInst u_state.u_ranges_a.u_macro] getBBox]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set strap ""
foreach sbox [$swire getWires] {
  if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" &&
      [$sbox xMin] > [$macro xMin] && [$sbox xMax] < [$macro xMax] &&
      [$sbox yMin] >= [$macro yMin] && [$sbox yMax] <= [$macro yMax]} {
    set strap $sbox
    break
  }
}
if {$strap eq ""} { error "no M5 strap of VDD over the macro" }
set layer [$strap getTechLayer]
set shape [$strap getWireShapeType]
set x0 [expr {[$strap xMin] + 48}]
set x1 [expr {[$strap xMax] + 48}]
set y0 [$strap yMin]
set y1 [$strap yMax]
odb::dbSBox_destroy $strap
odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
