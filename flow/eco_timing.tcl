source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set layout $::env(ECO_TIMING_DEF)
set label $::env(ECO_TIMING_LABEL)
read_def $layout
read_constraints $::env(SDC_FILE)
set_wire_values

if {[info exists ::env(ECO_DRC_REPORT)]} {
  drt::check_drc -output_file $::env(ECO_DRC_REPORT)
  set markers [router_violations $::env(ECO_DRC_REPORT)]
  if {$markers} {
    error "eco: $markers violations in $layout, see $::env(ECO_DRC_REPORT)"
  }
}

# stepping B's netlist for the own checks, without physical cells
if {$label eq "after"} {
  set physical {TAPCELL_ASAP7_75t_R}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend physical ${cell}_ASAP7_75t_$vt
    }
  }
  write_verilog -remove_cells $physical $results/6_final.v

  # the patch's nets: the longest wire, and the spare that drives it with its farthest load
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set longest {0 {} {} 0}
  set total 0
  set count 0
  set lengths [open $reports/eco_wires.rpt w]
  foreach net [[ord::get_db_block] getNets] {
    if {![string match eco_* [$net getName]] || [$net getWire] eq "NULL"} continue
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    puts $lengths [format "%-40s %8.1f um %3d pins" [$net getName] $length [llength [$net getITerms]]]
    set total [expr {$total + $length}]
    incr count
    if {$length > [lindex $longest 0]} {
      set driver {}
      set points {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} { set driver [list [[$iterm getInst] getName] $x $y] } else { lappend points $x $y }
      }
      set far 0
      if {[llength $driver]} {
        foreach {x y} $points {
          set far [expr {max($far, (abs($x - [lindex $driver 1]) + abs($y - [lindex $driver 2])) / double($dbu))}]
        }
      }
      set longest [list $length [$net getName] [lindex $driver 0] $far]
    }
  }
  close $lengths
  set wires [open $::env(ECO_TIMING_REPORT) a]
  puts $wires [format "patch nets: %d, %.1f um of wire; longest %s, %.1f um, driven by %s, farthest load %.1f um away" \
    $count $total [lindex $longest 1] [lindex $longest 0] [lindex $longest 2] [lindex $longest 3]]
  close $wires
}

# extracted wires, read for each corner as the final stage does
set spef $results/${label}.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc corner_slack {side corner args} {
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner -group_path_count 1 -format slack_only -digits 1 {*}$args
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(-?[0-9]+\.[0-9]+)$} [string trim $line] -> slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    return "none"
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

proc read_lines {path} {
  set in [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $in] "\n"] ""]
  close $in
  return $lines
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc reached_endpoints {pin_names} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach name $pin_names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "eco timing: no pin $name" }
    lappend queue $iterm
  }
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend queue $load }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { dict set found [$bterm getName] 1 }
      }
    }
  }
  return [dict keys $found]
}

# whole design, then the pins that the patch moved
set out [open $::env(ECO_TIMING_REPORT) a]
puts $out [format "%-8s setup at SS %8s ps, hold at FF %8s ps" $label [corner_slack max slow] [corner_slack min fast]]
if {[info exists ::env(ECO_TIMING_PINS)] && [file exists $::env(ECO_TIMING_PINS)]} {
  set in [open $::env(ECO_TIMING_PINS)]
  while {[gets $in name] >= 0} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "eco timing: no pin $name in $layout"
    }
    # a register input is the end of its paths; any other moved pin is timed on the paths through it
    set where -through
    if {[sequential [[[ord::get_db_block] findITerm $name] getInst]]} { set where -to }
    puts $out [format "%-8s   %s: setup at SS %8s ps, hold at FF %8s ps" $label $name \
      [corner_slack max slow $where $pin] [corner_slack min fast $where $pin]]
  }
  close $in

  # the endpoints that the moved pins reach: register, clock gate and macro inputs, and output ports, found by
  # walking forward over the netlist through combinational cells
  if {[info exists ::env(ECO_TIMING_ENDPOINTS)]} {
    set endpoints [reached_endpoints [read_lines $::env(ECO_TIMING_PINS)]]
    set detail [open $::env(ECO_TIMING_ENDPOINTS) a]
    set groups [dict create]
    foreach name [lsort $endpoints] {
      set pin [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
      set setup [corner_slack max slow -to $pin]
      set hold [corner_slack min fast -to $pin]
      puts $detail [format "%-8s %s: setup at SS %8s ps, hold at FF %8s ps" $label $name $setup $hold]
      set group [regsub -all {\\\[[0-9]+\\\]} $name {[*]}]
      dict lappend groups $group $setup
    }
    close $detail
    puts $out [format "%-8s %d endpoints reached from the moved pins, by group (worst setup at SS):" $label \
      [llength $endpoints]]
    dict for {group slacks} $groups {
      set numbers [lsearch -all -inline -not -exact $slacks none]
      set worst [expr {[llength $numbers] ? [format %.1f [tcl::mathfunc::min {*}$numbers]] : "none"}]
      puts $out [format "%-8s   %s (%d): %8s ps" $label $group [llength $slacks] $worst]
    }
  }
}
close $out
