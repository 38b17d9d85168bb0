lassign $argv out_dir sdc ranges
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count 4

# slow corner, three thresholds; the first library sets the units, the macros come last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x256} {
    read_lef -library $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# cells the layout bars, and every flip-flop without a scan twin of the same polarity
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHLx* DLLx*}

# registers stay as written, so that the layout can be proved against the RTL register by register
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$ranges eq ""} {
    read_rtl -top tomato_sra {*}$sources
} else {
    read_rtl -top tomato_sra -parameter RANGES=$ranges {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# an always-enabled clock gate would otherwise be dropped
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/tomato_sra.v

report_results > $out_dir/results.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/worst_ends.rpt
report_checks -path_delay max -group_path_count 10 > $out_dir/worst_paths.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt

# threshold mix over the standard cells
set counts [dict create RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    switch -regexp -- [get_property $cell ref_name] {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
    }
}
set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
set report [open $out_dir/threshold.rpt w]
dict for {vt count} $counts {
    puts $report [format "%-5s %7d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-5s %7d" all $total]
close $report
