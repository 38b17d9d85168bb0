# the last flip-flop of core chain 3 moved onto the ring clock
set net [[$block findBTerm {scan_out[3]}] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set inst [$driver getInst]
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} break
  set net [[$inst findITerm A] getNet]
}
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm ring_clk] getNet]
