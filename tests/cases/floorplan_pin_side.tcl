# a frame pin moved from the west edge to the east edge
set pin [lindex [[$block findBTerm frm_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set y0 [$box yMin]
set y1 [$box yMax]
set east [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$east - $width}] $y0 $east $y1
