set core_period 1176
set scan_shift 0
source [file join [file dirname [info script]] tomato_sra.sdc]

# scan chains end on functional flip-flops, but the tester reads scan_out only while shifting
set_false_path -to [get_ports scan_out*]
