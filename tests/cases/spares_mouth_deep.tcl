# a channel mouth group placed halfway up the deepest placement blockage
set deepest ""
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {$deepest eq "" || [$area getDY] > [[$deepest getBBox] getDY]} { set deepest $blockage }
}
if {$deepest eq ""} {
  error "no placement blockage in the layout"
}
set area [$deepest getBBox]
set x [expr {([$area xMin] + [$area xMax]) / 2}]
set y [expr {([$area yMin] + [$area yMax]) / 2}]
set low [odb::dbNet_create $block spare_mouth_9_low]
foreach {kind cell pin} {tielo TIELOx1_ASAP7_75t_R L inv INVx1_ASAP7_75t_R A} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master spare_mouth_9_${kind}_0]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $low
  incr x [$master getWidth]
}
puts "case: group spare_mouth_9 at ([um $x], [um $y])"
