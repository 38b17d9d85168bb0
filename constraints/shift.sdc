set core_period 10000
set scan_shift 1
source [file join [file dirname [info script]] tomato_sra.sdc]

# nothing outside drives or samples the functional ports while the chains shift
set_false_path -from [get_ports {frm_valid frm_desc* hret_valid hret_data* rel_ready wup_ready slow_ready evt_ready ring_in_*}]
# the same holds for the functional outputs, which only follow the shifted data
set_false_path -to [get_ports {frm_ready hret_ready rel_valid rel_desc* wup_valid wup_data* slow_valid slow_desc* evt_valid evt_data* ring_out_*}]

# scan chains 0 to 15 on the core clock, chain 16 on the ring clock
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[16]}]

