source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 1_floorplan

# scan flip-flops in place of the plain ones
scan_swap_flops

# first placement, for the chains
set density 0.60
global_placement -density $density -skip_io

# chains by location, then every scan pin must be timed
scan_stitch
check_constraints

# timing-driven placement from where the cells stand
global_placement -timing_driven -skip_initial_place -density $density

# Ports get their own buffers and scan_en its tree. Both steps pass over a port under case analysis, so the
# functional hold of scan_en at 0 is lifted around them.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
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
