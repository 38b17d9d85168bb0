# a grid group's spare flip-flop moved onto the ring clock
set inst [$block findInst spare_00_dff_0]
if {$inst eq "NULL"} {
  error "no spare_00_dff_0 in the layout"
}
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm ring_clk] getNet]
puts "case: spare_00_dff_0 clocked from ring_clk"
