# Stepping D's spares: the grid of the earlier layouts with a scan flip-flop in each group, two groups of
# stronger cells beside the last merge stage and the release unit's queues, a group at the south mouth of each
# channel, and the ring clock's spare flip-flops in one group beside the ring node, so that they do not move
# the ring clock's mean arrival. Scan spares are placed before the chains are stitched and join a chain of
# their own clock. Every group exists in both outlines under the same name.
source [file join [file dirname [info script]] spare_groups.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set ring_clock_net [[$block findBTerm ring_clk] getNet]

# grid
set grid_groups 50
set grid_mix {
  inv INVx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_R 1
  sdff SDFHx1_ASAP7_75t_R 1
}
set points [spare_row_points $block [expr {2 * $dbu}]]
if {[llength $points] < $grid_groups} {
  error "spares: only [llength $points] row points for $grid_groups groups"
}
set sites [spare_sites $points $grid_groups]
set group 0
foreach site $sites {
  spare_group $block [format spare_%02d $group] $site $grid_mix $clock_net
  incr group
}

# The other groups take the free row point nearest to their aim, at least 3 um from a grid group.
proc spare_free_point {points sites x y} {
  set free {}
  foreach point $points {
    set clear 1
    foreach site $sites {
      if {hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1]) < 3000} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $point
    }
  }
  return [spare_nearest_point $free $x $y]
}

proc spare_centroid {block pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "spares: no instance matches $pattern"
  }
  puts "spares: $count instances match $pattern"
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# stronger cells beside the last merge stage's pulses and the release unit's update and event queues
set strong_mix {
  buf BUFx2_ASAP7_75t_R 1
  buf_x4 BUFx4_ASAP7_75t_R 2
  inv_x2 INVx2_ASAP7_75t_R 2
  inv_x4 INVx4_ASAP7_75t_R 2
  nand2_x2 NAND2x2_ASAP7_75t_R 2
  nor2_x2 NOR2x2_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  sdff SDFHx1_ASAP7_75t_R 2
}
set strong_aims [list {^u_merge\.w9_(add|return|return_update|connection_only|stream_update|give_back)\$} \
  {^u_release\.u_(update|event)_queue\.}]
set index 0
foreach pattern $strong_aims {
  lassign [spare_centroid $block $pattern] x y
  set site [spare_free_point $points $sites $x $y]
  spare_group $block spare_strong_$index $site $strong_mix $clock_net
  lappend sites $site
  incr index
}

# channel mouths: the lowest row across the middle of each channel, which placement keeps for repair cells
set mouth_mix {
  inv INVx1_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2 NOR2x1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
}
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set index 0
foreach channel [lsort -integer -index 0 $channels] {
  lassign $channel x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set mouth ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $y0 || $y > $y1 || [$box xMin] > $x || [$box xMax] < $x} continue
    if {$mouth eq "" || $y < [lindex $mouth 1]} {
      set mouth [list $x $y]
    }
  }
  if {$mouth eq ""} {
    error "spares: no row crosses the channel at [expr {$x / double($dbu)}] um"
  }
  spare_group $block spare_mouth_$index $mouth $mouth_mix $clock_net
  incr index
}

# ring clock's flip-flops beside the ring node's registers
set ring_mix {
  inv INVx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 1
  nor2 NOR2x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_R 1
  sdff SDFHx1_ASAP7_75t_R 2
}
set sum_x 0.0
set sum_y 0.0
set ring_flops 0
foreach inst [scan_flops] {
  if {[scan_clock_root [$inst findITerm CLK]] ne "ring_clk"} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr ring_flops
}
if {$ring_flops == 0} {
  error "spares: no flip-flop on ring_clk"
}
set site [spare_free_point $points $sites [expr {$sum_x / $ring_flops}] [expr {$sum_y / $ring_flops}]]
spare_group $block spare_ring $site $ring_mix $ring_clock_net

# held while placement refines, then left to legalization
set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
  }
}
puts "spares: [llength $spare_insts] cells"

proc spare_plan_release {} {
  foreach inst $::spare_insts {
    $inst setPlacementStatus PLACED
  }
  set_dont_touch [get_cells -filter "ref_name != DFFHQNx1_ASAP7_75t_R && ref_name != SDFHx1_ASAP7_75t_R" spare_*]
  set_dont_touch [get_nets spare_*_low]
}
