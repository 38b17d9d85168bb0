# arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin scene {clock clk}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# mean arrival over every step-th flip-flop of a clock
proc flop_mean_arrival {scene {clock clk} {step 5}} {
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match */CLK [get_full_name $pin]]} continue
    if {[incr index] % $step} continue
    set arrival [clock_arrival $pin $scene $clock]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}

# mean arrival of each clock at each corner from a latency report of the flow (report_register_latency)
proc read_arrival_reference {path} {
  set reference {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+) (slow|fast): .* mean ([-0-9.]+) ps} $line -> clock scene mean]} {
      dict set reference $clock $scene $mean
    }
  }
  close $in
  foreach clock {clk ring_clk} {
    foreach scene {slow fast} {
      if {![dict exists $reference $clock $scene]} {
        error "clock arrival: no $scene mean arrival of $clock in $path"
      }
    }
  }
  return $reference
}

# the larger distance of the two corners' mean arrival from the reference, and a line that gives both; clk is
# sampled at every fifth flip-flop, the ring clock's 88 at each one
proc arrival_error {clock reference} {
  set step [expr {$clock eq "clk" ? 5 : 1}]
  set worst 0.0
  set text {}
  foreach scene {slow fast} {
    set mean [flop_mean_arrival $scene $clock $step]
    set error [expr {$mean - [dict get $reference $clock $scene]}]
    set worst [expr {max($worst, abs($error))}]
    lappend text [format "%s %.1f ps (%+.1f)" $scene $mean $error]
  }
  list $worst [join $text ", "]
}

# every buffer and inverter of a clock's tree, root first, from its port
proc clock_tree_buffers {clock} {
  set buffers {}
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
      lappend buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $buffers
}

proc swap_threshold {inst vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$vt master
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

# Threshold swaps keep each cell's footprint and pins, so they also serve on a routed layout. The first k
# buffers of the tree, root first, take RVT (slower) or SLVT (faster), for every k; the swap that brings the
# mean arrival nearest to the reference at both corners is kept. 'update' names the command that brings the
# parasitics up to date after a swap, if one is needed.
proc tune_tree_threshold {clock buffers reference {update {estimate_parasitics -placement}}} {
  set original {}
  foreach inst $buffers {
    lappend original [[$inst getMaster] getName]
  }
  set best [list {*}[arrival_error $clock $reference] {} 0]
  puts "clock arrival: $clock [lindex $best 1] against the reference, [llength $buffers] tree buffers as built"
  foreach vt {R SL} {
    for {set count 1} {$count <= [llength $buffers]} {incr count} {
      swap_threshold [lindex $buffers [expr {$count - 1}]] $vt
      {*}$update
      set trial [list {*}[arrival_error $clock $reference] $vt $count]
      if {[lindex $trial 0] < [lindex $best 0] - 0.05} { set best $trial }
    }
    foreach inst $buffers master $original {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch $kept
    }
  }
  lassign $best worst text vt count
  for {set index 0} {$index < $count} {incr index} {
    swap_threshold [lindex $buffers $index] $vt
  }
  {*}$update
  if {$count} {
    puts "clock arrival: $clock with the first $count tree buffers ${vt}VT: $text"
  } else {
    puts "clock arrival: $clock tree buffers kept as built: $text"
  }
  return $best
}
