source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_def $::env(ECO_PATH_DEF)
read_constraints $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_PATH_SPEF)
}

# the worst setup paths at SS through the pins that the patch moves, stage by stage
set in [open $::env(ECO_PATH_PINS)]
set pins {}
foreach line [split [read $in] "\n"] {
  if {[string trim $line] ne ""} { lappend pins [string trim $line] }
}
close $in
with_output_to_variable text {
  report_checks -path_delay max -corner slow -through [get_pins $pins] -group_path_count 3 \
    -fields {slew cap input_pins fanout} -digits 1
}
set out [open $::env(ECO_PATH_REPORT) w]
puts $out "$::env(ECO_PATH_LABEL): worst setup paths at SS through the [llength $pins] moved pins"
puts $out $text
close $out
