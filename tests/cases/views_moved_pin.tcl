# a frame pin moved one track along the west edge
set pin [lindex [[$block findBTerm frm_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set step [$layer getPitch]
set x0 [$box xMin]
set x1 [$box xMax]
set y0 [expr {[$box yMin] + $step}]
set y1 [expr {[$box yMax] + $step}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
