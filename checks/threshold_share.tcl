source [file join [file dirname [info script]] kit.tcl]

set design $::env(VT_DESIGN)
set limit $::env(VT_SLVT_LIMIT)
kit_read_design $design $::env(VT_TOP)

# standard cells by threshold; fill, taps, decaps and macros are left out
set counts [dict create SLVT 0 LVT 0 RVT 0]
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[kit_is_physical $master]} {
    incr physical
  } elseif {[regexp {_SL$} $name]} {
    dict incr counts SLVT
  } elseif {[regexp {_L$} $name]} {
    dict incr counts LVT
  } elseif {[regexp {_R$} $name]} {
    dict incr counts RVT
  } else {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  puts "threshold: FAIL, [llength $unknown] cells of no known threshold, such as [lindex $unknown 0]"
  exit 1
}

set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
if {$total == 0} {
  puts "threshold: FAIL, no standard cell in $design"
  exit 1
}
puts "threshold: $design, $total standard cells (logic, flip-flops, clock tree, ties);\
  left out $physical fill, tap and decap cells and $macros macros"
dict for {vt count} $counts {
  puts [format "threshold: %-5s %7d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
  puts [format "threshold: FAIL, SLVT share %.1f%% is above %s%%" $share $limit]
  exit 1
}
puts [format "threshold: PASS, SLVT share %.1f%% is within %s%%" $share $limit]
