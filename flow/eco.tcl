source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 4_route
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Extraction drops the router's patches from the design in memory, so the decision reads the parasitics that
# the route stage extracted, and the database is saved before any new extraction. Repairs run only where
# these still show a miss, so that a clean route passes through unchanged.
foreach corner {slow fast} {
  read_spef -corner $corner $results/extracted.spef
}
set setup_miss [expr {[worst_slack max] < 0}]
set hold_miss [expr {[worst_slack min] < 0}]
puts "eco: setup [worst_slack max] ps, hold [worst_slack min] ps before repair"

# Stepping D also repairs pins over the slew or capacitance limit here: the scan enable's leaves are sized at
# placement, and a leaf of drive 1 came out over the limit once its loads were routed. The functional hold of
# scan_en at 0 hides its slews, so it is lifted for the check and the repair, as at placement.
set electrical_miss 0
if {[info exists ::env(ECO_ELECTRICAL)]} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set electrical_miss [regexp {VIOLATED} $text]
  puts "eco: [regexp -all {VIOLATED} $text] pins over the slew or capacitance limit before repair"
  set_case_analysis 0 [get_ports scan_en]
}

if {$setup_miss || $hold_miss || $electrical_miss} {
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  remove_fillers

  # where every cell stands now, so that the nets of new, moved and resized cells can be found afterwards
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  if {$electrical_miss} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal
  }
  if {$hold_miss} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 3
    set_dont_use $hold_cells
  }
  detailed_placement

  # An incremental global route left the nets of changed cells without wires or guides, and the router then
  # failed to close them, so those nets lose all their wires and every net is routed globally again.
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets routed anew"

  # A full global route gives every net its guides again; the router keeps the sound wires it finds.
  global_route -congestion_report_file $reports/5_eco_congestion.rpt
  filler_placement $fillers
  global_connect
  # a second route starts from the first one's wires and closes what the first left open
  detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 0
  if {[router_violations $reports/5_eco_drc.rpt]} {
    detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 0
  }
  set left [router_violations $reports/5_eco_drc.rpt]
  if {$left} {
    error "eco: $left router violations remain, see $reports/5_eco_drc.rpt"
  }
}

check_placement
write_db $results/5_eco.odb
if {$setup_miss || $hold_miss || $electrical_miss} {
  extract_wires
}

# A drop-in layout holds the mean clock arrival of the routed layout that it replaces (CLOCK_REFERENCE_FINAL,
# that layout's final latency report). The tree was aimed at it before routing; here threshold swaps of the
# buffers nearest each clock's root, which keep every footprint and wire, take up what routing moved.
if {[info exists ::env(CLOCK_REFERENCE_FINAL)] && $::env(CLOCK_REFERENCE_FINAL) ne ""} {
  source [file join [file dirname [info script]] clock_arrival.tcl]
  set reference [read_arrival_reference $::env(CLOCK_REFERENCE_FINAL)]
  set clock_buffers {}
  foreach inst [clock_tree_buffers clk] {
    if {[regexp {^sram_clock_} [$inst getName]]} continue
    lappend clock_buffers $inst
  }
  tune_tree_threshold clk [lrange $clock_buffers 0 9] $reference {}
  tune_tree_threshold ring_clk [clock_tree_buffers ring_clk] $reference {}
  write_db $results/5_eco.odb
}
report_worst_slack -max -digits 1 > $reports/5_eco_wns.rpt
report_tns -max -digits 1 > $reports/5_eco_tns.rpt
report_worst_slack -min -digits 1 > $reports/5_eco_hold.rpt
