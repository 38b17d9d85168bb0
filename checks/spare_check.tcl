source [file join [file dirname [info script]] kit.tcl]

set design $::env(SPARE_DEF)
set spread_limit 25.0
set share_limit 0.020
set sample_step 1.0

set failed 0
proc item {name ok detail} {
  puts "spares: $name [expr {$ok ? "PASS" : "FAIL"}], $detail"
  if {!$ok} { incr ::failed }
}

proc finish {} {
  if {$::failed} {
    puts "spares: FAIL ($::failed [expr {$::failed == 1 ? "item" : "items"}])"
    exit 1
  }
  puts "spares: PASS"
  exit 0
}

proc summary {faults} {
  set text [join [lrange $faults 0 7] ", "]
  if {[llength $faults] > 8} { append text ", and [expr {[llength $faults] - 8}] more" }
  return $text
}

if {[catch {kit_read_design $design tomato_sra} message]} {
  item read 0 $message
  finish
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
  source $::env(SPARE_CASE)
}

# kinds of a group: count, cell, output
# The flops are left free in the flow, so they may come back resized or on another threshold.
set kinds {
  inv   {2 {^INVx1_ASAP7_75t_R$}   Y}
  nand2 {2 {^NAND2x1_ASAP7_75t_R$} Y}
  nor2  {2 {^NOR2x1_ASAP7_75t_R$}  Y}
  aoi21 {1 {^AOI21x1_ASAP7_75t_R$} Y}
  oai21 {1 {^OAI21x1_ASAP7_75t_R$} Y}
  aoi22 {1 {^AOI22x1_ASAP7_75t_R$} Y}
  xor2  {1 {^XOR2x1_ASAP7_75t_R$}  Y}
  buf   {1 {^BUFx2_ASAP7_75t_R$}   Y}
  dff   {2 {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$} QN}
  tielo {1 {^TIELOx1_ASAP7_75t_R$} L}
}
set group_count 50

# spares by group, and the placed standard cells
set groups [dict create]
set strays {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [kit_is_physical $master]} continue
  if {[$inst isPlaced]} { incr placed_cells }
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d\d)_([a-z0-9]+)_(\d+)$} $name -> group kind index] ||
      [scan $group %d] >= $group_count || ![dict exists $kinds $kind]} {
    lappend strays $name
    continue
  }
  dict lappend groups $group $inst
}

# count and mix
set faults {}
set complete 0
set spare_total 0
set totals [dict map {kind spec} $kinds {expr 0}]
for {set number 0} {$number < $group_count} {incr number} {
  set group [format %02d $number]
  set members [expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}]
  if {![llength $members]} {
    lappend faults "group $group missing"
    continue
  }
  set group_faults {}
  foreach inst $members {
    regexp {^spare_\d\d_([a-z0-9]+)_(\d+)$} [$inst getName] -> kind index
    lassign [dict get $kinds $kind] count pattern
    set cell [[$inst getMaster] getName]
    if {$index >= $count} {
      lappend group_faults "extra [$inst getName]"
    } elseif {![regexp $pattern $cell]} {
      lappend group_faults "[$inst getName] is $cell"
    } elseif {![$inst isPlaced]} {
      lappend group_faults "[$inst getName] not placed"
    }
    incr spare_total
    dict incr totals $kind
  }
  dict for {kind spec} $kinds {
    lassign $spec count
    for {set index 0} {$index < $count} {incr index} {
      if {[$block findInst spare_${group}_${kind}_$index] eq "NULL"} {
        lappend group_faults "spare_${group}_${kind}_$index missing"
      }
    }
  }
  if {[llength $group_faults]} {
    lappend faults {*}$group_faults
  } else {
    incr complete
  }
}
foreach name $strays {
  lappend faults "$name outside the groups"
}
set share [expr {$placed_cells ? double($spare_total) / $placed_cells : 0.0}]
if {$share < $share_limit} {
  lappend faults [format "share below %.1f%%" [expr {100 * $share_limit}]]
}
set mix [join [lmap {kind total} $totals {list $kind $total}] ", "]
item count [expr {![llength $faults]}] [format "%d spares in %d of %d complete groups (%s), %.2f%% of %d placed cells, at least %.1f%%%s" \
  $spare_total $complete $group_count $mix [expr {100 * $share}] $placed_cells [expr {100 * $share_limit}] \
  [expr {[llength $faults] ? "; [summary $faults]" : ""}]]

# ties and clock
proc loads {net exclude} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $exclude} { incr count }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { incr count }
  }
  return $count
}

proc tied {net} {
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { return 0 }
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {![regexp {^TIE(LO|HI)x} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    incr drivers
  }
  return [expr {$drivers > 0}]
}

set faults {}
set used {}
set tied_inputs 0
set clocked 0
dict for {group members} $groups {
  foreach inst $members {
    regexp {^spare_\d\d_([a-z0-9]+)_} [$inst getName] -> kind
    if {$kind eq "tielo"} continue
    set output [$inst findITerm [lindex [dict get $kinds $kind] 2]]
    if {$output eq "NULL"} {
      lappend faults "[$inst getName] has no output [lindex [dict get $kinds $kind] 2]"
      continue
    }
    set net [$output getNet]
    set fanout [expr {$net eq "NULL" ? 0 : [loads $net $inst]}]
    if {$fanout} {
      lappend used [list [$inst getName] [$net getName] $fanout]
    } else {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[tied [$iterm getNet]]} {
          incr tied_inputs
        } else {
          set net [$iterm getNet]
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
    }
    if {$kind eq "dff"} {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        lappend faults "[$inst getName]/CLK unconnected"
        continue
      }
      lassign [kit_source $clock] source inverted
      if {$source eq "clk" && !$inverted} {
        incr clocked
      } else {
        lappend faults "[$inst getName]/CLK on [[$clock getNet] getName] from [expr {$source eq "" ? "no port" : $source}][expr {$inverted ? " inverted" : ""}]"
      }
    }
  }
}
if {!$spare_total} { lappend faults "no spare cells" }
item ties [expr {![llength $faults]}] [format "%d inputs on tie nets, %d flip-flop clocks on the clk tree, %d used%s" \
  $tied_inputs $clocked [llength $used] [expr {[llength $faults] ? "; [summary $faults]" : ""}]]
foreach spare $used {
  lassign $spare name net fanout
  puts "spares: used $name drives $net ($fanout [expr {$fanout == 1 ? "load" : "loads"}])"
}

# group positions
set centres {}
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst $members {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count} { lappend centres $group [um [expr {$x / $count}]] [um [expr {$y / $count}]] }
}

# spread over the rows, macros left out
proc micron_box {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
  }
  return 0
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [micron_box [$inst getBBox]] }
}
set blockage_boxes [lmap blockage [$block getBlockages] {micron_box [$blockage getBBox]}]
set worst {open {-1.0 {}} channel {-1.0 {}}}
set samples 0
foreach row [expr {[llength $centres] ? [$block getRows] : {}}] {
  set box [$row getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set x_start [um [$box xMin]]
  set x_end [um [$box xMax]]
  set steps [expr {int(ceil(($x_end - $x_start) / $sample_step))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {min($x_start + $step * $sample_step, $x_end)}]
    if {[inside $x $y $macro_boxes]} continue
    incr samples
    set nearest 1e12
    foreach {group group_x group_y} $centres {
      set distance [expr {($x - $group_x) ** 2 + ($y - $group_y) ** 2}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    set class [expr {[inside $x $y $blockage_boxes] ? "channel" : "open"}]
    if {$nearest > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $nearest [list $x $y $nearest_group]]
    }
  }
}
proc worst_text {entry} {
  lassign $entry distance where
  lassign $where x y group
  format "%.1f um from (%.1f, %.1f) to group %s" [expr {sqrt($distance)}] $x $y $group
}
# Row points inside a placement blockage are reported but not held to the limit. No group may sit in a channel,
# and the channels run some 85 um deep between macros, so their far ends can't be reached from outside.
if {![llength $centres] || ![llength [lindex [dict get $worst open] 1]]} {
  item spread 0 "no placed groups or no row points to measure"
} else {
  set distance [expr {sqrt([lindex [dict get $worst open] 0])}]
  set detail [format "%s, at most %.0f um, %d groups over %d row points" [worst_text [dict get $worst open]] \
    $spread_limit [expr {[llength $centres] / 3}] $samples]
  if {[llength [lindex [dict get $worst channel] 1]]} {
    append detail "; inside the placement blockages [worst_text [dict get $worst channel]]"
  }
  item spread [expr {$distance <= $spread_limit}] $detail
}

# channels
set blockages [$block getBlockages]
set faults {}
dict for {group members} $groups {
  foreach inst $members {
    set box [$inst getBBox]
    foreach blockage $blockages {
      set area [$blockage getBBox]
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
          [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        lappend faults [format "%s in the blockage at (%.1f, %.1f)" [$inst getName] [um [$area xMin]] [um [$area yMin]]]
        break
      }
    }
  }
}
set detail "[llength $faults] of $spare_total spare cells in the [llength $blockages] placement blockages"
if {!$spare_total} { lappend faults "no spare cells" }
if {[llength $faults]} { append detail "; [summary $faults]" }
item channels [expr {![llength $faults]}] $detail

finish
