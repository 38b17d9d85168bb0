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
    puts $out [format "%-8s   %s: setup at SS %8s ps, hold at FF %8s ps" $label $name \
      [corner_slack max slow -to $pin] [corner_slack min fast -to $pin]]
  }
  close $in
}
close $out
