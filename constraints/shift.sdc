set core_period 10000
set scan_shift 1
set scan_delay 4000
source [file join [file dirname [info script]] tomato_sra.sdc]

# nothing outside drives or samples the functional ports while the chains shift
set_false_path -from [get_ports {frm_valid frm_desc* hret_valid hret_data* rel_ready wup_ready slow_ready evt_ready ring_in_*}]
# the same holds for the functional outputs, which only follow the shifted data
set_false_path -to [get_ports {frm_ready hret_ready rel_valid rel_desc* wup_valid wup_data* slow_valid slow_desc* evt_valid evt_data* ring_out_*}]
