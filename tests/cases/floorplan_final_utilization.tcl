# a routed layout with 3,000 um2 more logic than the outline was sized for
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
for {set index 0} {$index < int(3000 / $area)} {incr index} {
  set inst [odb::dbInst_create $block $master extra_buffer_$index]
  $inst setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
}
