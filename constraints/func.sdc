source [file join [file dirname [info script]] grade_850.sdc]
set core_period $func_period
set scan_shift 0
# the tester drives the chains only in shift mode; outside it the scan ports are held at the top and
# timed like the other core ports
set scan_delay 400
source [file join [file dirname [info script]] tomato_sra.sdc]
