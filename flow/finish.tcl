source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_eco

check_placement
check_supplies

# every signal port meets buffers or inverters, never logic
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      lappend bare "[$bterm getName] ([[$iterm getInst] getName])"
    }
  }
}
if {[llength $bare]} {
  error "finish: [llength $bare] ports meet logic directly: [lrange $bare 0 9]"
}

write_db $results/6_final.odb
write_def $results/6_final.def
set physical {TAPCELL_ASAP7_75t_R}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical ${cell}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $physical $results/6_final.v
write_sdc $results/6_final.sdc

# final checks
drt::check_drc -output_file $reports/6_final_drc.rpt
extract_wires
report_worst_slack -max -digits 1 > $reports/6_final_wns.rpt
report_tns -max -digits 1 > $reports/6_final_tns.rpt
report_worst_slack -min -digits 1 > $reports/6_final_hold.rpt
report_design_area > $reports/6_final_area.rpt
report_vt_share $reports/6_final_vt.rpt
file delete $reports/6_final_latency.rpt
report_register_latency clk $reports/6_final_latency.rpt
report_register_latency ring_clk $reports/6_final_latency.rpt
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
