source [file join [file dirname [info script]] kit.tcl]

set netlist $::env(SCAN_NETLIST)
set top $::env(SCAN_TOP)
set out_dir $::env(SCAN_DIR)
set max_length $::env(SCAN_MAX_LENGTH)
file mkdir $out_dir

kit_read_design $netlist $top
set block [ord::get_db_block]
set faults {}

# layout names escape brackets
proc fault {text} {
  set text [string map {\\ {}} $text]
  lappend ::faults $text
  puts "scan: $text"
}

# the scan inputs and outputs met from a net, through buffers and inverters
proc scan_reach {net inverted} {
  set found {}
  set queue [list [list $net $inverted]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[kit_is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[kit_is_buffer $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[kit_is_inverter $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

proc flop_clock {inst} {
  lindex [kit_source [$inst findITerm CLK] 1] 0
}

# Spare flip-flops of scan cells are held to a chain like any other; plain spare flip-flops stay off the chains.
proc is_scan_spare {inst} {
  expr {[string match spare_* [$inst getName]] && [kit_is_scan_flop [$inst getMaster]]}
}

proc is_first_stage {inst} {
  if {[regexp {(^|[./])first_stage(\$|\[|$)} [$inst getName]]} {
    return 1
  }

  # or any flip-flop that samples another clock's flip-flop directly
  lassign [kit_source [$inst findITerm D]] source
  if {![regexp {^(.*)/QN?$} $source -> name]} {
    return 0
  }
  set driver [$::block findInst $name]
  if {$driver eq "NULL" || ![kit_is_flop [$driver getMaster]]} {
    return 0
  }
  expr {[flop_clock $driver] ne [flop_clock $inst]}
}

# scan ports
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
  fault "no scan_in port in $netlist"
}
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  fault "no scan_en port in $netlist"
}

# chains
set on_chain {}
set report [open $out_dir/chains.rpt w]
puts $report [format "%-6s %-9s %7s %10s  %s" chain clock flops inversions "first ... last"]
set lengths {}
foreach chain $chains {
  set flops {}
  set inversions 0
  set inverted 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set from "scan_in\[$chain\]"
  set ending ""
  while {1} {
    set reached [scan_reach $net 0]
    if {[llength $reached] == 0} {
      fault "chain $chain is broken after $from: no scan input or scan_out follows"
      break
    }
    if {[llength $reached] > 1} {
      set names {}
      foreach item $reached {
        lassign $item kind object
        lappend names [expr {$kind eq "flop" ? [$object getName] : $object}]
      }
      fault "chain $chain forks after $from into [join $names {, }]"
      break
    }
    lassign [lindex $reached 0] kind object step_inverted
    incr inversions $step_inverted
    if {$kind eq "port"} {
      set ending $object
      if {$object ne "scan_out\[$chain\]"} {
        fault "chain $chain from scan_in\[$chain\] ends on $object"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      fault "chain $chain meets $name again, already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    lappend flops $object
    incr inversions
    set from $name
    set net [[$object findITerm QN] getNet]
  }

  # clock, enable and the last flip-flop
  set clocks {}
  foreach inst $flops {
    dict set clocks [flop_clock $inst] 1
    lassign [kit_source [$inst findITerm SE]] enable enable_inverted
    if {$enable ne "scan_en" || $enable_inverted} {
      fault "chain $chain: scan enable of [$inst getName] comes from '$enable', not from scan_en"
    }
    if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
      fault "chain $chain: [$inst getName] takes the falling edge"
    }
  }
  set clocks [dict keys $clocks]
  if {[llength $clocks] > 1} {
    fault "chain $chain mixes clocks [join $clocks {, }]"
  } elseif {[llength $clocks] == 1 && [lindex $clocks 0] ni {clk ring_clk}} {
    fault "chain $chain is clocked from '[lindex $clocks 0]', not from a clock port"
  }
  if {[llength $flops] == 0} {
    fault "chain $chain holds no flip-flop"
  }
  if {[llength $flops] > $max_length} {
    fault "chain $chain holds [llength $flops] flip-flops, more than $max_length"
  }
  if {[llength $flops] && [is_first_stage [lindex $flops end]]} {
    fault "chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
  }

  foreach inst $flops {
    if {[is_scan_spare $inst] && $clocks ne [list [flop_clock $inst]]} {
      fault "chain $chain: scan spare [$inst getName] of clock '[flop_clock $inst]' is on a chain of [join $clocks {, }]"
    }
  }

  set first [expr {[llength $flops] ? [[lindex $flops 0] getName] : "-"}]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
  puts $report [string map {\\ {}} [format "%-6s %-9s %7d %10d  %s ... %s" $chain [join $clocks +] [llength $flops] $inversions $first $last]]
  dict set lengths $chain [list [llength $flops] [expr {$inversions % 2}] [lindex $clocks 0]]
}

# flip-flops on no chain; plain spare flip-flops have no scan, and one that an ECO uses is listed
set missing {}
set spares 0
set scan_spares 0
foreach inst [$block getInsts] {
  if {![kit_is_flop [$inst getMaster]]} continue
  if {[dict exists $on_chain [$inst getName]]} {
    if {[is_scan_spare $inst]} { incr scan_spares }
    continue
  }
  if {[is_scan_spare $inst]} {
    fault "scan spare [$inst getName] of clock '[flop_clock $inst]' is on no chain"
  } elseif {[string match spare_*_dff_* [$inst getName]]} {
    incr spares
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      puts "scan: spare flip-flop [$inst getName] is in use and has no scan"
    }
  } else {
    lappend missing [$inst getName]
  }
}
puts "scan: $spares spare flip-flops on no chain"
if {$scan_spares} {
  puts "scan: $scan_spares scan spare flip-flops on chains"
}
if {[llength $missing]} {
  fault "[llength $missing] flip-flops are on no chain, such as [lindex $missing 0]"
}
close $report

# testbench parameters and the instance under test
set clock_ports {clk ring_clk}
set width [expr {[llength $chains] ? [lindex $chains end] + 1 : 1}]
set length_list {}
set inverted_list {}
set clock_list {}
for {set chain 0} {$chain < $width} {incr chain} {
  lassign {0 0 clk} length odd clock
  if {[dict exists $lengths $chain]} {
    lassign [dict get $lengths $chain] length odd clock
  }
  lappend length_list $length
  lappend inverted_list $odd
  lappend clock_list [expr {$clock eq "ring_clk" ? 1 : 0}]
}
set header [open $out_dir/scan_chains.svh w]
puts $header "localparam int CHAINS = $width;"
puts $header "localparam int CLOCKS = [llength $clock_ports];"
puts $header "localparam string CLOCK_NAME \[CLOCKS\] = '{\"[join $clock_ports {", "}]\"};"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join $length_list {, }]};"
puts $header "localparam bit INVERTED \[CHAINS\] = '{[join $inverted_list {, }]};"
puts $header "localparam int CLOCK \[CHAINS\] = '{[join $clock_list {, }]};"
close $header

set connections {}
foreach bterm [$block getBTerms] {
  if {![regexp {^([^\[]+)(\[[0-9]+\])?$} [$bterm getName] -> port]} continue
  if {[info exists seen_port($port)]} continue
  set seen_port($port) 1
  set index [lsearch $clock_ports $port]
  if {$index >= 0} {
    lappend connections ".$port\(clock\[$index\])"
  } elseif {$port in {scan_in scan_out}} {
    lappend connections ".$port\($port\)"
  } elseif {$port eq "scan_en"} {
    lappend connections ".scan_en(1'b1)"
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend connections ".$port\('0)"
  } else {
    lappend connections ".$port\()"
  }
}
set instance [open $out_dir/scan_dut.svh w]
puts $instance "$top dut (\n  [join $connections ",\n  "]\n);"
close $instance

puts "scan: [llength $chains] chains traced in $netlist"
set longest -1
dict for {chain entry} $lengths {
  if {$longest < 0 || [lindex $entry 0] > [lindex [dict get $lengths $longest] 0]} { set longest $chain }
}
if {$longest >= 0} {
  puts "scan: longest chain $longest with [lindex [dict get $lengths $longest] 0] flip-flops"
}
set report [open $out_dir/chains.rpt]
puts -nonewline [read $report]
close $report
if {[llength $faults]} {
  puts "scan: FAIL, structure faults: [llength $faults]"
  exit 1
}
puts "scan: structure passes"
