# Spare cells for metal-only changes: groups of small gates and flip-flops, spread over the rows so that every
# point of the standard-cell area has a group close by. Gate inputs and flip-flop data pins sit on the group's
# tie cell, outputs stay open, and each flip-flop clock joins the core clock ahead of the tree.

set spare_groups 50
set spare_mix {
  inv INVx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_R 2
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# candidate points on the rows, outside every placement blockage
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set step [expr {2 * $dbu}]
set points {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax] - $step / 2} {incr x $step} {
    set free 1
    foreach area $keep_out {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend points [list $x $y]
    }
  }
}
if {[llength $points] < $spare_groups} {
  error "spares: only [llength $points] row points for $spare_groups groups"
}

# Group sites: farthest-point choice from the core's lower left, then a few rounds of moving each site to the
# mean of the points nearest to it, snapped back to a row point. Points are thinned for the rounds.
set core [$block getCoreArea]
set first [lindex $points 0]
set sites [list $first]
set nearest {}
foreach point $points {
  lassign $point x y
  lappend nearest [expr {hypot($x - [lindex $first 0], $y - [lindex $first 1])}]
}
while {[llength $sites] < $spare_groups} {
  set far 0
  set far_index 0
  set index 0
  foreach distance $nearest {
    if {$distance > $far} {
      set far $distance
      set far_index $index
    }
    incr index
  }
  set site [lindex $points $far_index]
  lappend sites $site
  lassign $site sx sy
  set updated {}
  foreach point $points distance $nearest {
    lassign $point x y
    lappend updated [expr {min($distance, hypot($x - $sx, $y - $sy))}]
  }
  set nearest $updated
}

for {set round 0} {$round < 8} {incr round} {
  set sum_x [lrepeat $spare_groups 0.0]
  set sum_y [lrepeat $spare_groups 0.0]
  set count [lrepeat $spare_groups 0]
  foreach point $points {
    lassign $point x y
    set best 0
    set best_distance inf
    set index 0
    foreach site $sites {
      set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lset sum_x $best [expr {[lindex $sum_x $best] + $x}]
    lset sum_y $best [expr {[lindex $sum_y $best] + $y}]
    lset count $best [expr {[lindex $count $best] + 1}]
  }
  set moved {}
  foreach site $sites sx $sum_x sy $sum_y n $count {
    if {$n == 0} {
      lappend moved $site
      continue
    }
    set mx [expr {$sx / $n}]
    set my [expr {$sy / $n}]
    set snap $site
    set snap_distance inf
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $mx, [lindex $point 1] - $my)}]
      if {$distance < $snap_distance} {
        set snap_distance $distance
        set snap $point
      }
    }
    lappend moved $snap
  }
  set sites $moved
}

# the cells of each group side by side at its site, legalized with the rest later
set clock_net [[$block findBTerm clk] getNet]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set group 0
foreach site $sites {
  set label [format spare_%02d $group]
  set cells {}
  lappend cells [list ${label}_tielo_0 $tie_master]
  foreach {kind cell number} $spare_mix {
    for {set index 0} {$index < $number} {incr index} {
      lappend cells [list ${label}_${kind}_$index [[ord::get_db] findMaster $cell]]
    }
  }
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  lassign $site x y
  set x [expr {$x - $width / 2}]
  set low [odb::dbNet_create $block ${label}_low]
  foreach cell $cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[$master getName] eq "TIELOx1_ASAP7_75t_R"} {
          $iterm connect $low
        }
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
  }
  puts [format "spares: group %s at %.2f %.2f um" $label [expr {[lindex $site 0] / double($dbu)}] \
    [expr {[lindex $site 1] / double($dbu)}]]
  incr group
}

# gates and tie nets stay out of repair and removal; flip-flops stay free for the tree builder
set_dont_touch [get_cells -filter "ref_name != DFFHQNx1_ASAP7_75t_R" spare_*]
set_dont_touch [get_nets spare_*_low]
