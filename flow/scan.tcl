# Every flip-flop becomes a scan flip-flop; the chains are stitched by location once a first placement exists.
# ASAP7's scan flip-flops have only QN, so each chain inverts at every stage.
set scan_core_chains 16
set scan_ring_chain 16
set scan_max_length 500
set scan_clock_ports {clk ring_clk}
set scan_chains {}

proc scan_block {} { ord::get_db_block }

proc scan_net {name} {
  set net [[scan_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] $name]
  }
  return $net
}

# the net on a port, made if the port drives nothing yet
proc scan_port_net {port} {
  set bterm [[scan_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net $port]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# swap
proc scan_swap_flops {} {
  set db [ord::get_db]
  set enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [[scan_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create [scan_block] $twin $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation $x $y
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  foreach inst [[scan_block] getInsts] {
    if {[regexp {^DFFH} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flip-flops swapped to scan flip-flops"
  return $swapped
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[scan_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Rows of 5.4 um are walked in turn, west to east and back, so that each link is short.
proc scan_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / 5400}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  # a chain must not end on the first stage of a synchronizer
  while {[llength $ordered] > 1 && [regexp {first_stage} [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }
  return $ordered
}

proc scan_connect_chain {chain flops} {
  set names {}
  foreach inst $flops {
    lappend names [$inst getName]
  }
  dict set ::scan_chains $chain $names

  set previous [scan_port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [scan_output_net $inst QN]
  }

  # the port's tie driver gives way to a buffer behind the last flip-flop
  set out [scan_port_net "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      scan_remove_dangling $old
    }
  }
  set buffer [odb::dbInst_create [scan_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  set last [lindex $flops end]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# a tie cell and its buffer that drive nothing once the port is taken over
proc scan_remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { lappend inputs $net }
    $iterm disconnect
    if {![$iterm isInputSignal] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex $terms 0] getInst]
      scan_remove_dangling $driver
    }
  }
}

proc scan_stitch {} {
  set core {}
  set ring {}
  foreach inst [scan_flops] {
    set root [scan_clock_root [$inst findITerm CLK]]
    switch $root {
      clk { lappend core $inst }
      ring_clk { lappend ring $inst }
      default { error "scan: [$inst getName] is clocked from '$root', not from a clock port" }
    }
  }

  # core flip-flops in four bands west to east, one for each group of south pins, four chains a band
  set total [llength $core]
  if {$total > $::scan_core_chains * $::scan_max_length} {
    error "scan: $total core flip-flops do not fit $::scan_core_chains chains of $::scan_max_length"
  }
  if {[llength $ring] > $::scan_max_length} {
    error "scan: [llength $ring] ring flip-flops do not fit one chain of $::scan_max_length"
  }
  set by_x [lsort -command scan_compare_x $core]
  set bands 4
  set per_band [expr {$::scan_core_chains / $bands}]
  set start 0
  for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $::scan_core_chains}]
    set band [expr {$chain / $per_band}]
    if {$chain % $per_band == 0} {
      set band_end [expr {($band + 1) * $per_band * $total / $::scan_core_chains}]
      set band_flops [lsort -command scan_compare_y [lrange $by_x $start [expr {$band_end - 1}]]]
      set band_start $start
    }
    set chain_flops [lrange $band_flops [expr {$start - $band_start}] [expr {$end - $band_start - 1}]]
    scan_connect_chain $chain [scan_order $chain_flops]
    puts "scan: chain $chain has [llength $chain_flops] flip-flops"
    set start $end
  }

  scan_connect_chain $::scan_ring_chain [scan_order $ring]
  puts "scan: chain $::scan_ring_chain (ring_clk) has [llength $ring] flip-flops"
}

# chains by name from an earlier run, one line a chain: its number, then its flip-flops from scan_in on
proc scan_restitch {file} {
  set in [open $file]
  set count 0
  while {[gets $in line] >= 0} {
    set flops {}
    foreach name [lrange $line 1 end] {
      set inst [[scan_block] findInst $name]
      if {$inst eq "NULL"} {
        error "scan: $name of chain [lindex $line 0] in $file is not in the design"
      }
      lappend flops $inst
    }
    scan_connect_chain [lindex $line 0] $flops
    puts "scan: chain [lindex $line 0] has [llength $flops] flip-flops, as in $file"
    incr count [llength $flops]
  }
  close $in
  if {$count != [llength [scan_flops]]} {
    error "scan: $file chains $count of [llength [scan_flops]] flip-flops"
  }
}

proc scan_write_chains {file} {
  set out [open $file w]
  dict for {chain names} $::scan_chains {
    puts $out [list $chain {*}$names]
  }
  close $out
}

proc scan_compare_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc scan_compare_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}
