source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $top
read_constraints $::env(SDC_FILE)
check_constraints
set_wire_values

# outline
# The core is sized from the first full synthesis for 50% utilization in the base outline, 1.6 wide to 1 high:
# 12,488 um2 of macros and about 5,100 um2 of cells after scan, repair, clock tree and hold cells, from
# 3,900 um2 synthesized, give 35,200 um2. Its lower left corner sits on 2.16 um, the common step of the rows
# (0.27) and the M4 tracks (0.048), so that macros flush with the south core edge have their pins on track.
set site_width 0.054
set row_height 0.27
set grid_step 2.16
set core_rows 546
set core_space $grid_step

set die_height [expr {$core_rows * $row_height + 2 * $core_space}]
set base_die_width [expr {round(1.6 * $die_height / $site_width) * $site_width}]

# the narrowed revision moves the east edge in by 5% of the width
set east_cut 0.0
if {$outline eq "narrow"} {
  set east_cut [expr {round(0.05 * $base_die_width / $site_width) * $site_width}]
}
set die_width [expr {$base_die_width - $east_cut}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
source $platform/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by role
# Each role is found by its master and a pattern on the instance path, and must match exactly one instance.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match '$pattern', expected one"
  }
  return [lindex $found 0]
}

set roles {
  fifo_low     fakeregfile_128x64 {fifo_low}
  fifo_high    fakeregfile_128x64 {fifo_high}
  tags_low     fakeram7_128x64    {tags_low}
  tags_high    fakeram7_128x64    {tags_high}
  connection_a fakeram_256x128    {conn\w*_a\y}
  connection_b fakeram_256x128    {conn\w*_b\y}
  context_a    fakeram_256x128    {context\w*_a\y}
  context_b    fakeram_256x128    {context\w*_b\y}
  ranges_a     fakeram7_256x256   {ranges?\w*_a\y}
  ranges_b     fakeram7_256x256   {ranges?\w*_b\y}
}
foreach {role master pattern} $roles {
  set macro($role) [find_macro $master $pattern]
}

proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# All macro pins lie on the west edge, so R0 faces a channel to the west and MY one to the east.
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Widths of the strips stay the same in both outlines: the revision takes its cut from the east strip, so that
# the south pins keep their channel mouths.
set west_strip 30.024
set channel 16.2
set back_gap 2.16
set halo 1.08

# west strip: intake FIFOs facing east, beside the frame pins
set fifo_x [expr {$core_left + 8.1}]
set fifo_stack [expr {[macro_height $macro(fifo_low)] * 2 + $grid_step * 2}]
set fifo_y [snap [expr {($core_bottom + $core_top - $fifo_stack) / 2}] $grid_step]
put_macro $macro(fifo_low) $fifo_x $fifo_y MY
put_macro $macro(fifo_high) $fifo_x \
  [snap [expr {$fifo_y + [macro_height $macro(fifo_low)] + $grid_step}] $grid_step] MY

# south row, west to east, each pair facing its channel
set row_bottom $core_bottom
set x [expr {$core_left + $west_strip}]
set channels {}
foreach {west east gap} {connection_a connection_b 1 ranges_a context_a 1 context_b ranges_b 0} {
  put_macro $macro($west) $x $row_bottom MY
  set mouth_left [expr {$x + [macro_width $macro($west)]}]
  set x [snap [expr {$mouth_left + $channel}] $site_width]
  put_macro $macro($east) $x $row_bottom R0
  lappend channels [list $mouth_left $x]
  set x [snap [expr {$x + [macro_width $macro($east)] + $gap * $back_gap}] $site_width]
}

# tag memories stacked on the connection banks, on the next step of the grid
foreach {tags bank orient} {tags_low a MY tags_high b R0} {
  set below $macro(connection_$bank)
  set tag_x [expr {[[$below getBBox] xMin] / double($dbu)}]
  set tag_y [snap [expr {$row_bottom + [macro_height $below] + $halo}] $grid_step]
  put_macro $macro($tags) $tag_x $tag_y $orient
}

# macro checks: inside the core, on the manufacturing grid, no overlap, pins toward their channel
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} { set grid 1 }
set boxes {}
foreach {role master pattern} $roles {
  set inst $macro($role)
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $role ([$inst getName]) leaves the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    error "floorplan: $role is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: $role has orientation [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "floorplan: $role overlaps $name"
    }
  }
  lappend boxes [list $role [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# channels between facing macros take only repair and hold cells
set tag_top [expr {[[$macro(tags_low) getBBox] yMax] / double($dbu)}]
set row_top [expr {[[$macro(connection_a) getBBox] yMax] / double($dbu)}]
foreach span $channels top [list $tag_top $row_top $row_top] {
  lassign $span left right
  create_blockage -region [list [expr {$left + $halo}] $row_bottom [expr {$right - $halo}] $top] -soft
}

# gaps between the backs of macros are too narrow for tapped rows
foreach {west east} {connection_b ranges_a context_a context_b} {
  set left [expr {[[$macro($west) getBBox] xMax] / double($dbu)}]
  set right [expr {[[$macro($east) getBBox] xMin] / double($dbu)}]
  create_blockage -region [list $left $row_bottom $right $row_top]
}

# taps and end caps, rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# pins
# West, north and south pins keep their coordinates in the revision; east pins keep their order and spacing on
# the moved edge. North and south pins stay within 85.5% of the base width.
set pin_limit [expr {0.855 * $base_die_width}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc spread_pins {ports edge first last layer track_offset track_pitch} {
  set count [llength $ports]
  set pitch [expr {floor(($last - $first) / ($count - 1) / $track_pitch) * $track_pitch}]
  set start [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      north { set location [list $along $::die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location

    # place_pin centres the shape on the edge; it moves in by half its length so that it lies inside the die
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
    set half_x [expr {[$box getDX] / 2.0 / $::dbu}]
    set half_y [expr {[$box getDY] / 2.0 / $::dbu}]
    switch $edge {
      west  { lset location 0 $half_x }
      east  { lset location 0 [expr {$::die_width - $half_x}] }
      north { lset location 1 [expr {$::die_height - $half_y}] }
      south { lset location 1 $half_y }
    }
    place_pin -pin_name $port -layer $layer -location $location
    incr index
  }
}

set west_ports [concat frm_valid frm_ready [bus frm_desc 128] hret_valid hret_ready [bus hret_data 64]]
set east_ports [concat rel_valid rel_ready [bus rel_desc 128] wup_valid wup_ready [bus wup_data 64]]
set north_ports [concat slow_valid slow_ready [bus slow_desc 128] evt_valid evt_ready [bus evt_data 32]]

spread_pins $west_ports west 14.0 [expr {$die_height - 8.0}] M4 0.012 0.048
spread_pins $east_ports east 14.0 [expr {$die_height - 8.0}] M4 0.012 0.048
spread_pins $north_ports north [expr {$core_left + 30.0}] [expr {$pin_limit - 4.0}] M5 0.012 0.048

# south: ring and its chain in the west strip, core chains at the strip and the channel mouths, the clock at the
# central channel
set west_group [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8] \
  {scan_in[16]} {scan_out[16]}]
foreach chain {0 1 2 3} {
  lappend west_group "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set mouth_groups [list $west_group]
foreach first {4 8 12} {
  set group {}
  for {set chain $first} {$chain < $first + 4} {incr chain} {
    lappend group "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lappend mouth_groups $group
}
set central [lindex $mouth_groups 2]
set central [linsert $central 4 clk]
lappend central rst_n scan_en
lset mouth_groups 2 $central

set spans [concat [list [list [expr {$core_left + 1.0}] [expr {$core_left + $west_strip - 6.0}]]] $channels]
foreach group $mouth_groups span $spans {
  lassign $span left right
  spread_pins $group south [expr {$left + 2.0}] [expr {$right - 2.0}] M5 0.012 0.048
}

foreach {edge ports} [list north $north_ports south [concat {*}$mouth_groups]] {
  foreach port $ports {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
    if {[$box xMax] / double($dbu) > $pin_limit} {
      error "floorplan: $edge pin $port lies beyond 85.5% of the base width"
    }
  }
}
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts "floorplan: port [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced ports without a pin"
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
