source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 1_floorplan

# scan flip-flops in place of the plain ones
scan_swap_flops

# first placement, for the chains
set density 0.60
global_placement -density $density -skip_io

# A spare plan with scan flip-flops places its groups now, so that they join the chains, and holds them while
# placement refines.
if {[info exists ::env(SPARE_PLAN)]} {
  source $::env(SPARE_PLAN)
}

# chains by location, then every scan pin must be timed
# The revision takes the base's chains as they are, so that its netlist logic stays that of the base.
if {[info exists ::env(SCAN_CHAINS)]} {
  scan_restitch $::env(SCAN_CHAINS)
} else {
  scan_stitch
}
scan_write_chains $results/scan_chains.txt
check_constraints

# timing-driven placement from where the cells stand
global_placement -timing_driven -skip_initial_place -density $density

# spare cells
if {[info exists ::env(SPARE_PLAN)]} {
  spare_plan_release
} else {
  source [file join [file dirname [info script]] spares.tcl]
}

# Ports get their own buffers and scan_en its tree. Both steps pass over a port under case analysis, so the
# functional hold of scan_en at 0 is lifted around them.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set before_ports {}
foreach inst [$block getInsts] {
  dict set before_ports [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# buffer_ports passes over an input that already meets a buffer of timing-driven placement, and setup repair
# behind the tree may remove that buffer, which left rst_n bare. Such inputs get a port buffer of their own
# here, and setup repair later removes no buffers.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && ![dict exists $before_ports [$first getName]]} continue

  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
  set label [regsub -all {\W} [$bterm getName] _]
  set pattern [string map {[ \\[ ] \\]} [$net getName]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $pattern] -location [list $x $y] \
    -buffer_name ${label}_port_buffer -net_name ${label}_buffered]
  puts "place: port buffer [get_full_name $buffer] on [$bterm getName]"
}
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
improve_placement
check_placement

# supplies of the new cells
global_connect
check_supplies

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v

# placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/2_place_wns.rpt
report_tns -max -digits 1 > $reports/2_place_tns.rpt
report_worst_slack -min -digits 1 > $reports/2_place_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > $reports/2_place_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  > $reports/2_place_paths.rpt
report_design_area > $reports/2_place_area.rpt
report_cell_usage > $reports/2_place_cells.rpt
report_vt_share $reports/2_place_vt.rpt
