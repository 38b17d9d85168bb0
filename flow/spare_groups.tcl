# row points outside every placement blockage, one each step along each row
proc spare_row_points {block step} {
  set keep_out {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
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
  return $points
}

# Group sites: farthest-point choice from the core's lower left, then a few rounds of moving each site to the
# mean of the points nearest to it, snapped back to a row point.
proc spare_sites {points count} {
  set first [lindex $points 0]
  set sites [list $first]
  set nearest {}
  foreach point $points {
    lassign $point x y
    lappend nearest [expr {hypot($x - [lindex $first 0], $y - [lindex $first 1])}]
  }
  while {[llength $sites] < $count} {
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
    set sum_x [lrepeat $count 0.0]
    set sum_y [lrepeat $count 0.0]
    set members [lrepeat $count 0]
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
      lset members $best [expr {[lindex $members $best] + 1}]
    }
    set moved {}
    foreach site $sites sx $sum_x sy $sum_y n $members {
      if {$n == 0} {
        lappend moved $site
        continue
      }
      lappend moved [spare_nearest_point $points [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    set sites $moved
  }
  return $sites
}

proc spare_nearest_point {points x y} {
  set snap [lindex $points 0]
  set snap_distance inf
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $snap_distance} {
      set snap_distance $distance
      set snap $point
    }
  }
  return $snap
}

# The cells of a group side by side at its site, legalized with the rest later. Gate inputs and flip-flop data
# pins sit on the group's tie cell and outputs stay open; a scan flip-flop's enable joins scan_en, and its scan
# input waits for the chains.
proc spare_group {block label site mix clock_net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
  set cells {}
  lappend cells [list ${label}_tielo_0 $tie_master]
  foreach {kind cell number} $mix {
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
      } elseif {$pin eq "SE"} {
        $iterm connect [[$block findBTerm scan_en] getNet]
      } else {
        $iterm connect $low
      }
    }
  }
  puts [format "spares: group %s at %.2f %.2f um" $label [expr {[lindex $site 0] / double($dbu)}] \
    [expr {[lindex $site 1] / double($dbu)}]]
}
