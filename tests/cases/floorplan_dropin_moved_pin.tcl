# a release pin of the drop-in layout moved one track step up the east edge
set pin [lindex [[$block findBTerm rel_ready] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set y0 [expr {[$box yMin] + 48}]
set y1 [expr {[$box yMax] + 48}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
