source [file join [file dirname [info script]] grade_1g.sdc]
set core_period 10000
set scan_shift 1
set scan_delay 4000
source [file join [file dirname [info script]] tomato_sra.sdc]
