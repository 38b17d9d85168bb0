source [file join [file dirname [info script]] setup.tcl]

# saved stage, timed on extracted wires once routed
set stage $::env(PATH_STAGE)
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}
load_stage $stage
if {[file exists $results/extracted.spef] && $stage in {4_route 5_eco 6_final}} {
  foreach corner {slow fast} {
    read_spef -corner $corner $results/extracted.spef
  }
} else {
  estimate_parasitics -placement
}

# path classes
set macros [get_cells -filter "ref_name =~ fake*"]
set classes [list \
  merge_loop   [list -from [get_cells {u_merge.m8_* u_merge.w9_*}] -to [get_cells {u_merge.m8_* u_merge.w9_*}]] \
  sram_read    [list -from $macros] \
  release      [list -through [get_ports {rel_*}]] \
  window       [list -through [get_ports {wup_*}]] \
  slow_events  [list -through [get_ports {slow_* evt_*}]] \
  frames       [list -through [get_ports {frm_* hret_*}]] \
  all          {} \
]

set out [open $reports/${stage}_classes.rpt w]
foreach {check corner} {max slow min fast} {
  puts $out "worst [expr {$check eq "max" ? "setup" : "hold"}] path of each class at the $corner corner, $stage"
  foreach {class filter} $classes {
    set paths [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 1 {*}$filter]
    if {![llength $paths]} {
      puts $out [format "%-12s no path" $class]
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%-12s %8.1f ps  %s -> %s" $class [get_property $path slack] $start $end]
  }
}
close $out

# full detail of the worst paths of the design
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {capacitance fanout} \
  -digits 1 > $reports/${stage}_worst_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $reports/${stage}_worst_hold.rpt
