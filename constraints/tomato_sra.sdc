# the mode file sets core_period, scan_shift and scan_delay, and its grade file the period and budgets

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en selects the mode: 0 times the functional paths, 1 the shift paths
set_case_analysis $scan_shift [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have typical views only, so they carry a wider derate
foreach master {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_load 10 [get_ports {rel_valid rel_desc*}]

# budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# frames, west
set_input_delay {*}$core_clock -max $frame_budget [get_ports {frm_valid frm_desc*}]
set_input_delay {*}$core_clock -min 0 [get_ports {frm_valid frm_desc*}]
set_output_delay {*}$core_clock -max $frame_budget [get_ports frm_ready]
set_output_delay {*}$core_clock -min 0 [get_ports frm_ready]

# host returns, west
set_input_delay {*}$core_clock -max $return_budget [get_ports {hret_valid hret_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {hret_valid hret_data*}]
set_output_delay {*}$core_clock -max $return_budget [get_ports hret_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hret_ready]

# release, east
set_output_delay {*}$core_clock -max $release_budget [get_ports {rel_valid rel_desc*}]
set_output_delay {*}$core_clock -min 0 [get_ports {rel_valid rel_desc*}]
set_input_delay {*}$core_clock -max $release_budget [get_ports rel_ready]
set_input_delay {*}$core_clock -min 0 [get_ports rel_ready]

# window updates, east
set_output_delay {*}$core_clock -max $window_budget [get_ports {wup_valid wup_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {wup_valid wup_data*}]
set_input_delay {*}$core_clock -max $window_budget [get_ports wup_ready]
set_input_delay {*}$core_clock -min 0 [get_ports wup_ready]

# slow path, north
set_output_delay {*}$core_clock -max $slow_budget [get_ports {slow_valid slow_desc*}]
set_output_delay {*}$core_clock -min 0 [get_ports {slow_valid slow_desc*}]
set_input_delay {*}$core_clock -max $slow_budget [get_ports slow_ready]
set_input_delay {*}$core_clock -min 0 [get_ports slow_ready]

# events, north
set_output_delay {*}$core_clock -max $slow_budget [get_ports {evt_valid evt_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {evt_valid evt_data*}]
set_input_delay {*}$core_clock -max $slow_budget [get_ports evt_ready]
set_input_delay {*}$core_clock -min 0 [get_ports evt_ready]

# register ring, south
set_input_delay {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# the ring and core clocks are asynchronous; ring commands and core results are held while the
# four-phase handshake crosses, so every path from the ring clock to the core clock is bounded by one
# functional core period
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the held command is sampled only after its synchronized request, so this crossing has no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the result and acknowledge back to the ring node get the same bound of one core period
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the held result is sampled only after its synchronized acknowledge, so it has no hold check either
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets, south
# each reset pin is asynchronous and enters a two-flip-flop synchronizer of its own domain, so its path
# is bounded by one core period from the pin
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the synchronizer's first stage takes the reset at any time, so the pins have no hold check
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# scan chains, south; chains 0 to 15 on the core clock, chain 16 on the ring clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $scan_delay [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max $scan_delay [get_ports {scan_in[16]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clock -max $scan_delay [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[16]}]

# shift mode
if {$scan_shift} {
    # nothing outside drives or samples the functional ports while the chains shift
    set_false_path -from [get_ports {frm_valid frm_desc* hret_valid hret_data* rel_ready wup_ready slow_ready evt_ready ring_in_*}]
    # the same holds for the functional outputs, which only follow the shifted data
    set_false_path -to [get_ports {frm_ready hret_ready rel_valid rel_desc* wup_valid wup_data* slow_valid slow_desc* evt_valid evt_data* ring_out_*}]
}
