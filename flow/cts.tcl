source [file join [file dirname [info script]] setup.tcl]

load_stage 2_place
estimate_parasitics -placement

# The SRAM clock pins come off the tree while it is built, so that the flip-flops alone set its balance; they
# are hung back on it afterwards, ahead of the flip-flops.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# trunk: a root buffer at the clock pin and a trunk buffer at the north end of the central channel, kept
# as placed, so that the tree fans out above the macro row
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_pin [lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0]
set clock_x [expr {[[lindex [$clock_pin getBoxes] 0] xCenter] / double($dbu)}]
set row_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $clock_x) < 40.0} {
    set row_top [expr {max($row_top, [$box yMax] / double($dbu))}]
  }
}
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [get_ports clk]] \
  -location [list $clock_x [expr {$core_bottom + 1.0}]] -buffer_name clock_root -net_name clock_root]
set trunk [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]] \
  -location [list $clock_x [expr {$row_top + 2.0}]] -buffer_name clock_trunk -net_name clock_trunk]
detailed_placement
set_dont_touch [list $root $trunk]

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_cts_config -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L
clock_tree_synthesis -apply_ndr none {*}$::env(CTS_ARGS)

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_values
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_arrival.tcl]

# SRAM clock lead
# The SRAMs get a branch of their own off the root net: one buffer beside the trunk buffer, then one buffer
# beside each SRAM clock pin, sized so that the pin leads the flip-flops' mean by the lead at the fast corner,
# where hold into the SRAMs binds.
set sram_lead 50.0
set sram_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set block [ord::get_db_block]
set root_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_root]
set spine [odb::dbNet_create $block sram_clock_spine]
$spine setSigType CLOCK
[$sram_root findITerm A] connect $root_net
[$sram_root findITerm Y] connect $spine
$sram_root setLocation [expr {round(($clock_x + 3.0) * $dbu)}] [expr {round(($row_top + 2.0) * $dbu)}]
$sram_root setPlacementStatus PLACED

set sram_buffers {}
set index 0
foreach {iterm net} $sram_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![dict exists $sram_buffers $name]} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "sram_clock_buffer_$index"]
    set buffer_net [odb::dbNet_create [ord::get_db_block] "sram_clock_$index"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + 1000 : [$box xMin] - 2000}]
    set pin_y [expr {[$box yMax] - 2000}]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set sram_buffers $name [list $buffer 2]
    incr index
  }
  $iterm connect [[[lindex [dict get $sram_buffers $name] 0] findITerm Y] getNet]
}

# SRAMs far from the spine's buffer hang on a repeater of their own, at the middle of their group
set root_x [expr {round(($clock_x + 3.0) * $dbu)}]
set root_y [expr {round(($row_top + 2.0) * $dbu)}]
set groups {}
dict for {name entry} $sram_buffers {
  set buffer [lindex $entry 0]
  lassign [$buffer getLocation] x y
  if {abs($x - $root_x) + abs($y - $root_y) <= 50 * $dbu} {
    [$buffer findITerm A] connect $spine
  } else {
    dict lappend groups [expr {$x < $root_x ? "west" : "east"}] $buffer
  }
}
dict for {side far} $groups {
  set sum_x 0
  set sum_y 0
  foreach buffer $far {
    lassign [$buffer getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_repeater_$side]
  set far_net [odb::dbNet_create $block sram_clock_$side]
  $far_net setSigType CLOCK
  [$repeater findITerm A] connect $spine
  [$repeater findITerm Y] connect $far_net
  $repeater setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $repeater setPlacementStatus PLACED
  foreach buffer $far {
    [$buffer findITerm A] connect $far_net
  }
}
detailed_placement
set_dont_touch [get_cells sram_clock_r*]
estimate_parasitics -placement

# A drop-in layout keeps the mean clock arrival of the layout that it replaces, so that the top's balancing
# holds. CLOCK_REFERENCE names that layout's latency report of this stage. The root buffer of clk takes the
# size and threshold, and the buffers of the ring clock's tree the threshold, that bring the mean arrival of
# each clock at both corners nearest to the reference's.
if {[info exists ::env(CLOCK_REFERENCE)] && $::env(CLOCK_REFERENCE) ne ""} {
  set reference [read_arrival_reference $::env(CLOCK_REFERENCE)]
  set root_inst [$block findInst [get_full_name $root]]

  # clk: the size and threshold of the tree's root buffer
  $root_inst setDoNotTouch 0
  set original [[$root_inst getMaster] getName]
  set best [list {*}[arrival_error clk $reference] $original]
  puts "cts: clk mean arrival [lindex $best 1] against the reference, root $original"
  foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
      BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
      BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
    if {$size eq $original} continue
    $root_inst swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set trial [list {*}[arrival_error clk $reference] $size]
    if {[lindex $trial 0] < [lindex $best 0]} { set best $trial }
  }
  $root_inst swapMaster [[ord::get_db] findMaster [lindex $best 2]]
  $root_inst setDoNotTouch 1
  puts "cts: clk root [lindex $best 2], mean arrival [lindex $best 1]"

  # ring_clk: the threshold of the buffers of its small tree
  tune_tree_threshold ring_clk [clock_tree_buffers ring_clk] $reference
  detailed_placement
  estimate_parasitics -placement
}

set flop_mean [flop_mean_arrival fast]
set aim [expr {$flop_mean - $sram_lead}]
puts "cts: flip-flop mean clock arrival [format %.1f $flop_mean] ps at the fast corner, SRAM clocks aimed at [format %.1f $aim] ps"
# each SRAM buffer grows while its pin is late and shrinks while it is early, and keeps the better of the last
# two sizes once the pin crosses the aim
dict for {name entry} $sram_buffers {
  dict set sram_last $name {}
}
for {set round 0} {$round < 6} {incr round} {
  set worst 0.0
  set changed 0
  dict for {name entry} $sram_buffers {
    lassign $entry buffer size
    set error [expr {[clock_arrival [get_pins "[$buffer getName]/Y"] fast] - $aim}]
    set last [dict get $sram_last $name]
    if {$last eq "done"} continue
    if {$last ne "" && $error * [lindex $last 1] < 0} {
      if {abs([lindex $last 1]) < abs($error)} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $sram_sizes [lindex $last 0]]]
        dict set sram_buffers $name [list $buffer [lindex $last 0]]
        incr changed
      }
      dict set sram_last $name done
      continue
    }
    if {abs($error) < 5.0} continue
    set worst [expr {max($worst, abs($error))}]
    set next [expr {$error > 0 ? min($size + 1, [llength $sram_sizes] - 1) : max($size - 1, 0)}]
    if {$next == $size} continue
    dict set sram_last $name [list $size $error]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $sram_sizes $next]]
    dict set sram_buffers $name [list $buffer $next]
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
}
detailed_placement
dict for {name entry} $sram_buffers {
  set buffer [lindex $entry 0]
  set_dont_touch [get_cells [$buffer getName]]
  set pin [get_pins "[$buffer getName]/Y"]
  puts "cts: $name clock at [format %.1f [clock_arrival $pin fast]] ps (fast), [format %.1f [clock_arrival $pin slow]] ps (slow)"
}

# timing repair behind the tree
# Setup repair sizes and buffers but swaps no pins and rebuilds no logic, so that both outlines keep the
# netlist's logic and the revision compares with the base gate for gate. It removes no buffers either, so
# that every input keeps its port buffer.
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect
check_supplies

write_db $results/3_cts.odb

# insertion and skew
estimate_parasitics -placement
file delete $reports/3_cts_latency.rpt
report_register_latency clk $reports/3_cts_latency.rpt
report_register_latency ring_clk $reports/3_cts_latency.rpt
report_clock_skew -digits 1 > $reports/3_cts_skew.rpt
report_worst_slack -max -digits 1 > $reports/3_cts_wns.rpt
report_tns -max -digits 1 > $reports/3_cts_tns.rpt
report_worst_slack -min -digits 1 > $reports/3_cts_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > $reports/3_cts_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end \
  > $reports/3_cts_hold_endpoints.rpt
report_design_area > $reports/3_cts_area.rpt
report_vt_share $reports/3_cts_vt.rpt
