source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 3_cts

# signals on M2 to M7, tree trunks from M5 up; M8 and M9 carry the top grid alone
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $reports/4_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/4_groute_wns.rpt
report_tns -max -digits 1 > $reports/4_groute_tns.rpt

# repair on global routes
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal

# Sign-off times each port budget at the fast corner alone, from its reference register's early arrival, which
# lies up to 13 ps before the launch that this two-corner session derives. Hold repair therefore sees every
# input 13 ps earlier. The margin leaves sign-off about 15 ps on the scan links, which bind hold in both modes.
set port_hold_allowance 13
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set held_ports {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in {rst_n ring_rst_n scan_en}} continue
  set clock [expr {[string match ring_in_* $name] || $name eq "scan_in\[16\]" ? $ring_clock : $core_clock}]
  set_input_delay {*}$clock -min -$port_hold_allowance $port
  lappend held_ports [list $port $clock]
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 19
set_dont_use $hold_cells

foreach entry $held_ports {
  lassign $entry port clock
  set_input_delay {*}$clock -min 0 $port
}
detailed_placement
check_placement
global_route -congestion_report_file $reports/4_route_congestion.rpt

# decap and filler cells before routing, so that the router sees them
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_supplies

detailed_route -output_drc $reports/4_route_drc.rpt -verbose 0
check_placement
write_db $results/4_route.odb

# routed timing on extracted wires
extract_wires
report_worst_slack -max -digits 1 > $reports/4_route_wns.rpt
report_tns -max -digits 1 > $reports/4_route_tns.rpt
report_worst_slack -min -digits 1 > $reports/4_route_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > $reports/4_route_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end \
  > $reports/4_route_hold_endpoints.rpt
report_wire_length -summary > $reports/4_route_wires.rpt
