lassign $argv run_dir netlist stages scan golden_x
set libraries [lrange $argv 5 end]

# the checker takes no link and no input beside its job, so everything is copied one folder down
file mkdir $run_dir/in
file delete -force $run_dir/in/stages
file copy $stages $run_dir/in/stages
# scan outputs are rewired by the layout and left out of the comparison
proc read_netlist {netlist scan} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    if {$scan} {
        if {![regexp -indices {module\s+tomato_sra\s*\(([^;]*)\)\s*;} $text -> header]} {
            error "no module tomato_sra in $netlist"
        }
        set ports [lmap port [split [string range $text {*}$header] ","] { string trim $port }]
        set ports [lsearch -all -inline -not -exact $ports scan_out]
        set text [string replace $text {*}$header [join $ports ",\n    "]]
        regsub {output\s*(\[16:0\])\s*scan_out\s*;} $text {wire \1 scan_out;} text
    }
    return $text
}

set text [read_netlist $netlist $scan]
set channel [open $run_dir/in/netlist.v w]
puts -nonewline $channel $text
close $channel

# a netlist in place of the RTL's reference, such as the synthesized netlist that a metal-only change must equal
if {[info exists ::env(EQCHECK_GOLDEN_NETLIST)] && $::env(EQCHECK_GOLDEN_NETLIST) ne ""} {
    set channel [open $run_dir/in/ref.v w]
    puts -nonewline $channel [read_netlist $::env(EQCHECK_GOLDEN_NETLIST) $scan]
    close $channel
}

# physical cells without a function
set physical [lsort -unique [regexp -all -inline -line {^\s*(?:TAPCELL|FILLER|DECAP)\w*} $text]]
set physical [lsort -unique [lmap cell $physical { string trim $cell }]]

# an x of the RTL must match whatever it holds, unless the job is told otherwise
set channel [open $run_dir/in/findings.txt]
set free_values [lsearch -all -inline -regexp [split [read $channel] "\n"] {^(x|undriven|full_case|parallel_case) }]
close $channel
if {[llength $free_values] && $golden_x eq "free"} {
    puts "the RTL holds free values ([join $free_values {, }]); if they make the check fail, set EQCHECK_GOLDEN_X=dont_care"
}

set job [open $run_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'tomato_sra'"
puts $job "verilog_design2_top: 'tomato_sra'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ring_clk'\]"
puts $job "control_rule: off"
if {$scan} {
    puts $job "constants: {scan_en: 0}"
}
if {[llength $physical]} {
    puts $job "ignored_cells: \[[join $physical {, }]\]"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
