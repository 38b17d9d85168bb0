# a slow-path pin moved into the east tenth of the north edge
set pin [lindex [[$block findBTerm {slow_desc[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [$box getDX]
set height [$box getDY]
set layer [$box getTechLayer]
set x [expr {round(0.95 * [[$block getDieArea] xMax])}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[[$block getDieArea] yMax] - $height}] [expr {$x + $width}] [[$block getDieArea] yMax]
