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
set mix [expr {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne "" ? $::env(SPARE_MIX) : "A"}]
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
set group_pattern {^spare_(\d\d)_([a-z0-9]+)_(\d+)$}
set group_count 50

# Stepping D's mix has no fixed count a group: besides the grid it has stronger gates beside the last merge stage
# and the release unit's queues, groups at the channel mouths, and the ring clock's flip-flops beside the ring node.
set strong_kinds {inv_x2 inv_x4 buf_x4 nand2_x2 nor2_x2}
if {$mix eq "D"} {
  dict set kinds inv_x2   {0 {^INVx2_ASAP7_75t_R$}   Y}
  dict set kinds inv_x4   {0 {^INVx4_ASAP7_75t_R$}   Y}
  dict set kinds buf_x4   {0 {^BUFx4_ASAP7_75t_R$}   Y}
  dict set kinds nand2_x2 {0 {^NAND2x2_ASAP7_75t_R$} Y}
  dict set kinds nor2_x2  {0 {^NOR2x2_ASAP7_75t_R$}  Y}
  dict set kinds sdff     {0 {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$} QN}
  set group_pattern {^spare_(\d\d|strong_\d+|mouth_\d+|ring)_([a-z0-9]+(?:_x\d+)?)_(\d+)$}
} elseif {$mix ne "A"} {
  item mix 0 "unknown spare mix '$mix'"
  finish
}

proc group_class {group} {
  if {[regexp {^\d\d$} $group]} { return grid }
  regexp {^([a-z]+)} $group -> class
  return $class
}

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
  if {![regexp $group_pattern $name -> group kind index] ||
      ([group_class $group] eq "grid" && [scan $group %d] >= $group_count) || ![dict exists $kinds $kind]} {
    lappend strays $name
    continue
  }
  dict lappend groups $group $inst
}

# count and mix
set faults {}
set spare_total 0
set totals [dict map {kind spec} $kinds {expr 0}]
if {$mix eq "A"} {
  set complete 0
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
  set mix_text [join [lmap {kind total} $totals {list $kind $total}] ", "]
  item count [expr {![llength $faults]}] [format "%d spares in %d of %d complete groups (%s), %.2f%% of %d placed cells, at least %.1f%%%s" \
    $spare_total $complete $group_count $mix_text [expr {100 * $share}] $placed_cells [expr {100 * $share_limit}] \
    [expr {[llength $faults] ? "; [summary $faults]" : ""}]]
} else {
  set classes {grid {0 0} strong {0 0} mouth {0 0} ring {0 0}}
  for {set number 0} {$number < $group_count} {incr number} {
    if {![dict exists $groups [format %02d $number]]} { lappend faults "group [format %02d $number] missing" }
  }
  foreach group {strong_0 strong_1 ring} {
    if {![dict exists $groups $group]} { lappend faults "group $group missing" }
  }
  dict for {group members} $groups {
    set ties 0
    foreach inst $members {
      regexp $group_pattern [$inst getName] -> member_group kind index
      set cell [[$inst getMaster] getName]
      if {![regexp [lindex [dict get $kinds $kind] 1] $cell]} {
        lappend faults "[$inst getName] is $cell"
      } elseif {![$inst isPlaced]} {
        lappend faults "[$inst getName] not placed"
      }
      if {$kind eq "tielo"} { incr ties }
      incr spare_total
      dict incr totals $kind
    }
    if {$ties != 1 || [$block findInst spare_${group}_tielo_0] eq "NULL"} {
      lappend faults "group $group has $ties tie cells"
    }
    if {[llength $members] < 2} {
      lappend faults "group $group holds no spare but its tie cell"
    }
    lassign [dict get $classes [group_class $group]] class_groups class_spares
    dict set classes [group_class $group] [list [incr class_groups] [expr {$class_spares + [llength $members]}]]
  }
  foreach name $strays {
    lappend faults "$name outside the groups"
  }
  set share [expr {$placed_cells ? double($spare_total) / $placed_cells : 0.0}]
  if {$share < $share_limit} {
    lappend faults [format "share below %.1f%%" [expr {100 * $share_limit}]]
  }
  set class_text [join [lmap {class entry} $classes {format "%s %d in %d" $class [lindex $entry 1] [lindex $entry 0]}] ", "]
  item count [expr {![llength $faults]}] [format "%d spares in %d groups (%s), %.2f%% of %d placed cells, at least %.1f%%%s" \
    $spare_total [dict size $groups] $class_text [expr {100 * $share}] $placed_cells [expr {100 * $share_limit}] \
    [expr {[llength $faults] ? "; [summary $faults]" : ""}]]
  puts "spares: kinds [join [lmap {kind total} $totals {list $kind $total}] {, }]"

  # strong kinds, each in both strong groups
  set faults {}
  foreach group {strong_0 strong_1} {
    foreach kind $strong_kinds {
      if {[$block findInst spare_${group}_${kind}_0] eq "NULL"} { lappend faults "no $kind in spare_$group" }
    }
  }
  item strong [expr {![llength $faults]}] "[join $strong_kinds {, }] in spare_strong_0 and spare_strong_1[expr {[llength $faults] ? "; [summary $faults]" : ""}]"
}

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

# loads of a scan spare's output past its chain: scan inputs and scan_out, through buffers and inverters, are not
# counted
proc functional_loads {net exclude} {
  set count 0
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $exclude} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[kit_is_scan_flop $master] && $pin eq "SI"} continue
      set next [$inst findITerm Y]
      if {([kit_is_buffer $master] || [kit_is_inverter $master]) && $pin eq "A" && $next ne "NULL" && [$next getNet] ne "NULL"} {
        lappend queue [$next getNet]
        continue
      }
      incr count
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT} && ![string match {scan_out\[*} [$bterm getName]]} { incr count }
    }
  }
  return $count
}

set clock_ports [expr {$mix eq "A" ? {clk} : {clk ring_clk}}]
set faults {}
set used {}
set tied_inputs 0
set clocked [dict create]
set flop_clocks {}
dict for {group members} $groups {
  foreach inst $members {
    regexp $group_pattern [$inst getName] -> member_group kind
    if {$kind eq "tielo"} continue
    set output [$inst findITerm [lindex [dict get $kinds $kind] 2]]
    if {$output eq "NULL"} {
      lappend faults "[$inst getName] has no output [lindex [dict get $kinds $kind] 2]"
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set fanout 0
    } elseif {$kind eq "sdff"} {
      set fanout [functional_loads $net $inst]
    } else {
      set fanout [loads $net $inst]
    }
    if {$kind eq "sdff"} {
      lassign [kit_source [$inst findITerm SE]] enable inverted
      if {$enable ne "scan_en" || $inverted} {
        lappend faults "[$inst getName]/SE from [expr {$enable eq "" ? "no port" : $enable}][expr {$inverted ? " inverted" : ""}]"
      }
    }
    if {$fanout} {
      lappend used [list [$inst getName] [$net getName] $fanout]
    } else {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {$kind eq "sdff" && [[$iterm getMTerm] getName] in {SE SI}} continue
        if {[tied [$iterm getNet]]} {
          incr tied_inputs
        } else {
          set net [$iterm getNet]
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      }
    }
    if {$kind in {dff sdff}} {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        lappend faults "[$inst getName]/CLK unconnected"
        continue
      }
      lassign [kit_source $clock] source inverted
      if {$source in $clock_ports && !$inverted} {
        dict incr clocked $source
        lappend flop_clocks [list [$inst getName] $group $source]
      } else {
        lappend faults "[$inst getName]/CLK on [[$clock getNet] getName] from [expr {$source eq "" ? "no port" : $source}][expr {$inverted ? " inverted" : ""}]"
      }
    }
  }
}
if {!$spare_total} { lappend faults "no spare cells" }
set clock_text [join [lmap port $clock_ports {
  format "%d %son the %s tree" [expr {[dict exists $clocked $port] ? [dict get $clocked $port] : 0}] \
    [expr {$port eq "clk" ? "flip-flop clocks " : ""}] $port}] " and "]
item ties [expr {![llength $faults]}] [format "%d inputs on tie nets, %s, %d used%s" \
  $tied_inputs $clock_text [llength $used] [expr {[llength $faults] ? "; [summary $faults]" : ""}]]
foreach spare $used {
  lassign $spare name net fanout
  puts "spares: used $name drives $net ($fanout [expr {$fanout == 1 ? "load" : "loads"}])"
}

# ring clock's flip-flops beside the ring node alone
if {$mix eq "D"} {
  set faults {}
  set ring_flops 0
  set ring_inside 0
  foreach entry $flop_clocks {
    lassign $entry name group source
    if {$source eq "ring_clk"} { incr ring_flops }
    if {$source eq "ring_clk" && $group eq "ring"} { incr ring_inside }
    if {$source eq "ring_clk" && $group ne "ring"} {
      lappend faults "$name on ring_clk outside spare_ring"
    } elseif {$source ne "ring_clk" && $group eq "ring"} {
      lappend faults "$name in spare_ring on $source"
    }
  }
  item ring [expr {![llength $faults]}] "$ring_flops ring_clk spare flip-flops, $ring_inside of them in spare_ring[expr {[llength $faults] ? "; [summary $faults]" : ""}]"
}

# group positions
set centres {}
dict for {group members} $groups {
  if {[group_class $group] ne "grid"} continue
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
  set detail [format "%s, at most %.0f um, %d %s over %d row points" [worst_text [dict get $worst open]] \
    $spread_limit [expr {[llength $centres] / 3}] [expr {$mix eq "A" ? "groups" : "grid groups"}] $samples]
  if {[llength [lindex [dict get $worst channel] 1]]} {
    append detail "; inside the placement blockages [worst_text [dict get $worst channel]]"
  }
  item spread [expr {$distance <= $spread_limit}] $detail
}

# channels
# Stepping D's mouth groups sit in the lowest rows of their channel, which placement keeps for repair cells; they
# may reach up to mouth_depth into the blockage from its south or north end, and no further.
set mouth_depth 5.0
set blockages [$block getBlockages]
set faults {}
set inside 0
set mouth_cells 0
set deepest 0.0
dict for {group members} $groups {
  foreach inst $members {
    set box [$inst getBBox]
    foreach blockage $blockages {
      set area [$blockage getBBox]
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
          [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        if {[group_class $group] eq "mouth"} {
          set depth [um [expr {max(0, min([$box yMax] - [$area yMin], [$area yMax] - [$box yMin]))}]]
          set deepest [expr {max($deepest, $depth)}]
          incr mouth_cells
          if {$depth <= $mouth_depth} break
          lappend faults [format "%s %.1f um deep in the blockage at (%.1f, %.1f)" [$inst getName] $depth \
            [um [$area xMin]] [um [$area yMin]]]
        } else {
          lappend faults [format "%s in the blockage at (%.1f, %.1f)" [$inst getName] [um [$area xMin]] [um [$area yMin]]]
        }
        incr inside
        break
      }
    }
  }
}
set detail "$inside of $spare_total spare cells in the [llength $blockages] placement blockages"
if {$mix eq "D"} {
  append detail [format ", and %d cells of mouth groups at most %.1f um into a channel, limit %.0f um" \
    $mouth_cells $deepest $mouth_depth]
}
if {!$spare_total} { lappend faults "no spare cells" }
if {[llength $faults]} { append detail "; [summary $faults]" }
item channels [expr {![llength $faults]}] $detail

finish
