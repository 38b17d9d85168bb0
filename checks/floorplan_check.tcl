set platform $::env(PLATFORM_DIR)
set outline base
if {[info exists ::env(OUTLINE)]} { set outline $::env(OUTLINE) }
set flow_dir [file join [file dirname [info script]] .. flow]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x256} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc um {value} { expr {$value / double($::dbu)} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline: 1.6 to 1 in the base, the east edge 5% of the width further in for the revision
set site_width 0.054
set base_width [expr {round(1.6 * $die_height / $site_width) * $site_width}]
set expected_width [expr {$outline eq "narrow" ? $base_width - round(0.05 * $base_width / $site_width) * $site_width : $base_width}]
verdict outline [expr {abs($die_width - $expected_width) < 0.01}] \
  [format "%.2f x %.2f um, %s outline of %.2f um" $die_width $die_height $outline $expected_width]

# utilization of cells and macros over the core
set physical {^(TAPCELL|FILLER|DECAP)}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp $physical [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]

# The routed base holds 50% within a point. The revision keeps the same cells in a core cut by 5% of the base
# width, so its target is 50% scaled by the ratio of the two cores (about 52.7%), the requirement's "about 55%".
# A placed design lacks the tree and hold cells and is held only below a ceiling.
set stage [expr {[string match *6_final* $::env(CHECK_DEF)] ? "final" : "placed"}]
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
set base_core_width [expr {$base_width - 2 * 2.16}]
set core_width [expr {$expected_width - 2 * 2.16}]
set utilization_target [expr {0.50 * $base_core_width / $core_width}]
if {$stage eq "final"} {
  verdict utilization [expr {abs($utilization - $utilization_target) <= 0.01}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), target %.1f%% within a point" [expr {100 * $utilization}] \
      $cell_area $macro_area [expr {100 * $utilization_target}]]
} else {
  set utilization_limit [expr {$outline eq "narrow" ? 0.66 : 0.62}]
  verdict utilization [expr {$utilization <= $utilization_limit}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), at most %.0f%%" [expr {100 * $utilization}] $cell_area \
      $macro_area [expr {100 * $utilization_limit}]]
}

# macros: R0 or MY, on the M4 track step, the row flush with the south core edge, pins facing a channel
set channel_width 10.0
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} { lappend bad "$name [$inst getOrient]" }
  if {[$box yMin] % 48} { lappend bad "$name off the M4 tracks" }
  if {[[$inst getMaster] getHeight] > 80 * $dbu && [$box yMin] != [$core yMin]} { lappend bad "$name not on the south core edge" }

  # the pin edge must see at least a channel's width of free core before the next macro
  set facing [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
  set free [expr {$facing eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$facing eq "west" && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
    }
    if {$facing eq "east" && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {[um $free] < $channel_width} { lappend bad "$name faces [format %.1f [um $free]] um to the $facing" }
}
verdict macros [expr {[llength $bad] == 0}] "[llength $macros] macros; [join $bad {, }]"

# keep-outs: nothing in a macro's halo; the channels keep their blockages and stay mostly free of logic, which
# the placer may still pull to a channel's edge
set halo [expr {round(1.0 * $dbu)}]
set channel_logic_limit 0.10
set in_halo {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set channel_area 0.0
foreach area $soft {
  set channel_area [expr {$channel_area + [um [$area getDX]] * [um [$area getDY]]}]
}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo &&
        ![regexp {^TAPCELL} [$master getName]]} {
      lappend in_halo [$inst getName]
    }
  }
  if {[regexp {^(BUF|INV|CKINVDC|HB|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $soft {
    if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
      set logic_area [expr {$logic_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
}
set channel_density [expr {$channel_area > 0 ? $logic_area / $channel_area : 1.0}]
verdict halos [expr {[llength $in_halo] == 0}] "[llength $in_halo] cells inside a macro's halo [lrange $in_halo 0 4]"
verdict channels [expr {[llength $soft] >= 3 && $channel_density <= $channel_logic_limit}] \
  [format "%d channel blockages, logic covers %.1f%% of them, at most %.0f%%" [llength $soft] [expr {100 * $channel_density}] [expr {100 * $channel_logic_limit}]]

# pins by side; north and south pins within 85.5% of the base width; south pins at the west strip and the
# channel mouths, the clock at the mouth nearest the middle
set pin_limit [expr {0.855 * $base_width}]
set south_row {}
foreach macro $macros {
  if {[[$macro getBBox] yMin] == [$core yMin]} { lappend south_row [$macro getBBox] }
}
set row_start [tcl::mathfunc::min {*}[lmap box $south_row {$box xMin}]]
set wrong {}
set signal_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { lappend wrong "$name unplaced"; continue }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_layers $layer
    continue
  }
  lappend signal_layers $layer
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  switch -regexp $name {
    {^(frm|hret)_} { set want west }
    {^(rel|wup)_} { set want east }
    {^(slow|evt)_} { set want north }
    default { set want south }
  }
  if {$side ne $want} { lappend wrong "$name on the $side edge" }
  if {$side in {north south} && [um $x] > $pin_limit} {
    lappend wrong "$name at [format %.1f [um $x]] um, past [format %.1f $pin_limit]"
  }
  if {$side eq "south" && $x >= $row_start} {
    foreach box $south_row {
      if {$x > [$box xMin] && $x < [$box xMax]} { lappend wrong "$name under a macro" }
    }
  }
  if {$name eq "clk"} { set clock_x $x }
}

# the clock's mouth: the gap between south-row macros that holds the middle of the die, or the nearest one
set gaps {}
set sorted [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $south_row]
for {set index 1} {$index < [llength $sorted]} {incr index} {
  set left [[lindex $sorted [expr {$index - 1}]] xMax]
  set right [[lindex $sorted $index] xMin]
  if {$right - $left >= $channel_width * $dbu} { lappend gaps [list $left $right] }
}
set middle [expr {[$die xMax] / 2}]
set central [lindex [lsort -real -index 0 [lmap gap $gaps {
  list [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2.0 - $middle)}] $gap
}]] 0 1]
if {![info exists clock_x] || $clock_x < [lindex $central 0] || $clock_x > [lindex $central 1]} {
  lappend wrong "clk outside the central channel mouth"
}
verdict pins [expr {[llength $wrong] == 0}] "[llength [$block getBTerms]] ports; [join [lrange $wrong 0 9] {, }]"

# revision against the base layout: the die keeps its height and west edge and is 5% of the base width narrower;
# west, north and south pins keep their coordinates, east pins their layer, shape and height at the new edge
proc read_def_pins {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set start [string first "\nPINS " $text]
  set end [string first "END PINS" $text]
  if {$start < 0 || $end < 0} { error "no PINS section in $path" }
  regexp {DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $text -> x0 y0 x1 y1
  set pins [dict create]
  foreach {match name layer lx ly ux uy px py orient} [regexp -all -inline \
      {\n    - (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)} \
      [string range $text $start $end]] {
    dict set pins $name [list $layer $lx $ly $ux $uy $px $py $orient]
  }
  list [list $x0 $y0 $x1 $y1] $pins
}

if {$outline eq "narrow" && [info exists ::env(CHECK_BASE_DEF)]} {
  lassign [read_def_pins $::env(CHECK_BASE_DEF)] base_die base_pins
  set base_die_width [expr {[lindex $base_die 2] - [lindex $base_die 0]}]
  set cut [expr {[lindex $base_die 2] - [$die xMax]}]
  set revision_faults {}
  if {[$die xMin] != [lindex $base_die 0] || [$die yMin] != [lindex $base_die 1] || [$die yMax] != [lindex $base_die 3]} {
    lappend revision_faults "die moves more than its east edge"
  }
  if {abs($cut - 0.05 * $base_die_width) > $site_width * $dbu} {
    lappend revision_faults [format "east edge in by %.3f um, not 5%% of %.3f um" [um $cut] [um $base_die_width]]
  }
  set signal_count 0
  set east_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_count
    set name [$bterm getName]
    if {![dict exists $base_pins $name]} { lappend revision_faults "$name not in the base"; continue }
    lassign [dict get $base_pins $name] layer lx ly ux uy px py orient
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set east [expr {$px + $ux == [lindex $base_die 2]}]
    set want_x [expr {$east ? $px - $cut : $px}]
    incr east_count $east
    if {[[$box getTechLayer] getName] ne $layer || [$box getDX] != $ux - $lx || [$box getDY] != $uy - $ly ||
        $x != $want_x + ($lx + $ux) / 2 || $y != $py + ($ly + $uy) / 2} {
      lappend revision_faults [format "%s at (%.3f, %.3f) on %s, base (%.3f, %.3f)%s" $name [um $x] [um $y] \
        [[$box getTechLayer] getName] [um [expr {$px + ($lx + $ux) / 2}]] [um [expr {$py + ($ly + $uy) / 2}]] \
        [expr {$east ? " moved with the east edge" : ""}]]
    }
  }
  if {$signal_count != [dict size $base_pins]} {
    lappend revision_faults "$signal_count signal pins against [dict size $base_pins] in the base"
  }
  verdict revision [expr {[llength $revision_faults] == 0}] \
    "$signal_count pins against the base, $east_count on the east edge; [join [lrange $revision_faults 0 9] {, }]"
}

# A drop-in layout against the layout that it replaces (CHECK_DROPIN_DEF): the same die, the same rows over the
# same core, and every signal pin on the same layer with the same shape at the same place.
proc read_def_rows {path} {
  set in [open $path]
  set rows {}
  while {[gets $in line] >= 0} {
    if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> x y count step]} {
      lappend rows [list $x $y [expr {$x + $count * $step}]]
    }
  }
  close $in
  lsort $rows
}

if {[info exists ::env(CHECK_DROPIN_DEF)] && $::env(CHECK_DROPIN_DEF) ne ""} {
  lassign [read_def_pins $::env(CHECK_DROPIN_DEF)] reference_die reference_pins
  set dropin_faults {}
  if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $reference_die} {
    lappend dropin_faults "die ([um [$die xMin]], [um [$die yMin]]) ([um [$die xMax]], [um [$die yMax]]) against $reference_die"
  }
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    lappend rows [list $x $y [$box xMax]]
  }
  set reference_rows [read_def_rows $::env(CHECK_DROPIN_DEF)]
  if {[lsort $rows] ne $reference_rows} {
    lappend dropin_faults "[llength $rows] rows against [llength $reference_rows], not the same core"
  }
  set matched 0
  set signal_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_count
    set name [$bterm getName]
    if {![dict exists $reference_pins $name]} { lappend dropin_faults "$name not in the reference"; continue }
    lassign [dict get $reference_pins $name] layer lx ly ux uy px py orient
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne $layer || [$box xMin] != $px + $lx || [$box yMin] != $py + $ly ||
        [$box xMax] != $px + $ux || [$box yMax] != $py + $uy} {
      lappend dropin_faults [format "%s at (%.3f, %.3f) on %s, reference (%.3f, %.3f) on %s" $name \
        [um [$box xMin]] [um [$box yMin]] [[$box getTechLayer] getName] [um [expr {$px + $lx}]] [um [expr {$py + $ly}]] $layer]
      continue
    }
    incr matched
  }
  if {$signal_count != [dict size $reference_pins]} {
    lappend dropin_faults "$signal_count signal pins against [dict size $reference_pins] in the reference"
  }
  verdict drop-in [expr {[llength $dropin_faults] == 0}] \
    "$matched of [dict size $reference_pins] pins, die and [llength $rows] rows as in the reference; [join [lrange $dropin_faults 0 9] {, }]"
}

# The supply of a drop-in layout against the reference: the supply pins, the top grid's M8 and M9 straps with the
# vias from M7 to M8 and from M8 to M9, and each macro's own M5 straps with their vias to M4. Shapes are compared
# as sets in DEF units, the layout's read from the database and the reference's from its DEF text.
set supply_groups {{supply pins} M8 M9 {M7-M8 vias} {M8-M9 vias} {macro M5 straps} {macro M4-M5 vias}}

# The macro grid's halo (0.27 um) keeps the core straps off each macro, so a strap or via inside the grown box
# belongs to the macro grid.
set macro_halo [expr {round(0.27 * $dbu)}]
set macro_boxes [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
    [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]
}]

proc supply_group {layers x0 y0 x1 y1} {
  switch -- $layers {
    M8 - M9 { return $layers }
    M7-M8 - M8-M9 { return "$layers vias" }
    M5 - M4-M5 {
      foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} {
          return [expr {$layers eq "M5" ? "macro M5 straps" : "macro M4-M5 vias"}]
        }
      }
    }
  }
  return ""
}

proc via_layers {bottom top} {
  join [lsort -command {apply {{a b} {expr {[string range $a 1 end] - [string range $b 1 end]}}}} [list $bottom $top]] -
}

proc def_section {text name path} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text $start]
  if {$start < 0 || $end < 0} { error "no $name section in $path" }
  split [string range $text [string first "\n" $text [expr {$start + 1}]] $end] "\n"
}

# supply pins and grouped special wiring of a DEF, as shape counts, with the lines that could not be read
proc read_def_supply {path} {
  set in [open $path]
  set text [read $in]
  close $in
  set shapes [dict create]
  set unparsed {}

  set via_pairs [dict create]
  foreach line [def_section $text VIAS $path] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s+- (\S+) } $line -> name]} { lappend unparsed $line; continue }
    set metals [lsort -unique [regexp -all -inline {M\d+(?= \()} $line]]
    if {[regexp {\+ LAYERS (\S+) \S+ (\S+)} $line -> bottom top]} {
      dict set via_pairs $name [via_layers $bottom $top]
    } elseif {[llength $metals] == 2} {
      dict set via_pairs $name [via_layers {*}$metals]
    } else {
      lappend unparsed $line
    }
  }

  set pin ""
  set port {}
  foreach line [def_section $text PINS $path] {
    if {[regexp {^\s+- (\S+) } $line -> name]} {
      set pin [expr {[regexp {\+ USE (POWER|GROUND)} $line] ? $name : ""}]
      set port {}
      continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x0 y0 x1 y1]} {
      lappend port [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N( ;)?$} $line -> x y last]} {
      foreach shape $port {
        lassign $shape layer x0 y0 x1 y1
        dict incr shapes [list {supply pins} $pin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
      set port {}
      if {$last ne ""} { set pin "" }
    } elseif {![regexp {^\s+\+ PORT$} $line]} {
      lappend unparsed $line
    }
  }

  set net ""
  set tech [ord::get_db_tech]
  foreach line [def_section $text SPECIALNETS $path] {
    if {[regexp {^\s+- (\S+) } $line -> net] || [string trim $line] in {"" ";"}} continue
    if {![regexp {^\s+(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (?:\( (-?\d+) (-?\d+) \)|(\S+))(?: ;)?$} \
            $line -> layer width x y x_end y_end via]} {
      lappend unparsed $line
      continue
    }
    if {$via ne ""} {
      if {[dict exists $via_pairs $via]} {
        set layers [dict get $via_pairs $via]
      } elseif {[set tech_via [$tech findVia $via]] ne "NULL"} {
        set layers [via_layers [[$tech_via getBottomLayer] getName] [[$tech_via getTopLayer] getName]]
      } else {
        lappend unparsed $line
        continue
      }
      set group [supply_group $layers $x $y $x $y]
      if {$group ne ""} { dict incr shapes [list $group $net $via $x $y] }
      continue
    }
    set half [expr {$width / 2}]
    if {$x == $x_end} {
      set box [list [expr {$x - $half}] [expr {min($y, $y_end)}] [expr {$x + $half}] [expr {max($y, $y_end)}]]
    } elseif {$y == $y_end} {
      set box [list [expr {min($x, $x_end)}] [expr {$y - $half}] [expr {max($x, $x_end)}] [expr {$y + $half}]]
    } else {
      lappend unparsed $line
      continue
    }
    set group [supply_group $layer {*}$box]
    if {$group ne ""} { dict incr shapes [list $group $net {*}$box] }
  }
  list $shapes $unparsed
}

proc supply_shape {key} {
  if {[string match *vias [lindex $key 0]]} {
    lassign $key group net via x y
    return [format "%s %s %s at (%.3f, %.3f)" $group $net $via [um $x] [um $y]]
  }
  lassign [lrange $key end-3 end] x0 y0 x1 y1
  format "%s (%.3f, %.3f) (%.3f, %.3f)" [join [lrange $key 0 end-4]] [um $x0] [um $y0] [um $x1] [um $y1]
}

if {[info exists ::env(CHECK_DROPIN_DEF)] && $::env(CHECK_DROPIN_DEF) ne ""} {
  lassign [read_def_supply $::env(CHECK_DROPIN_DEF)] reference_supply unparsed

  # the layout's supply pins and grouped special wiring
  set layout_supply [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr layout_supply [list {supply pins} [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} { set via [$sbox getTechVia] }
          lassign [$sbox getViaXY] x y
          set group [supply_group [via_layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $x $y $x $y]
          set key [list $group [$net getName] [$via getName] $x $y]
        } else {
          set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          set group [supply_group [[$sbox getTechLayer] getName] {*}$box]
          set key [list $group [$net getName] {*}$box]
        }
        if {$group ne ""} { dict incr layout_supply $key }
      }
    }
  }

  # both ways, shape by shape
  set compared [dict create]
  set matched [dict create]
  foreach group $supply_groups {
    dict set compared $group 0
    dict set matched $group 0
  }
  set missing {}
  dict for {key count} $reference_supply {
    set group [lindex $key 0]
    set found [expr {[dict exists $layout_supply $key] ? [dict get $layout_supply $key] : 0}]
    dict incr compared $group $count
    dict incr matched $group [expr {min($count, $found)}]
    if {$found < $count} { lappend missing [supply_shape $key] }
  }
  set extra {}
  dict for {key count} $layout_supply {
    set found [expr {[dict exists $reference_supply $key] ? [dict get $reference_supply $key] : 0}]
    if {$count > $found} { lappend extra [supply_shape $key] }
  }

  set supply_faults {}
  if {[llength $unparsed]} {
    lappend supply_faults "[llength $unparsed] of the reference's lines not read, the first '[string trim [lindex $unparsed 0]]'"
  }
  foreach group $supply_groups {
    if {[dict get $compared $group] == 0} { lappend supply_faults "no $group in the reference" }
  }
  if {[llength $missing]} {
    lappend supply_faults "[llength $missing] missing ([join [lrange $missing 0 4] {, }])"
  }
  if {[llength $extra]} {
    lappend supply_faults "[llength $extra] extra ([join [lrange $extra 0 4] {, }])"
  }
  set counts [lmap group $supply_groups {format "%s %d of %d" $group [dict get $matched $group] [dict get $compared $group]}]
  verdict "drop-in supply" [expr {[llength $supply_faults] == 0}] \
    "shapes as in the reference: [join $counts {, }]; [join $supply_faults {; }]"
}

# layers: signal pins and the router's signal layers up to M7, supply pins on M9
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_signal [lindex [lsort -command {apply {{a b} {expr {[lsearch $::layer_order $a] - [lsearch $::layer_order $b]}}}} [lsort -unique $signal_layers]] end]
set route_script [read [open [file join $flow_dir route.tcl]]]
set routed_top ""
regexp {set_routing_layers[^\n]*-signal\s+M\d+-(M\d+)} $route_script -> routed_top
verdict layers [expr {[lsearch $layer_order $top_signal] <= [lsearch $layer_order M7] && $routed_top ne "" &&
                      [lsearch $layer_order $routed_top] <= [lsearch $layer_order M7] && [lsort -unique $supply_layers] eq "M9"}] \
  "signal pins up to $top_signal, signals routed up to $routed_top, supply pins on [lsort -unique $supply_layers]"

# scan chains: every flip-flop a scan flip-flop, 16 core chains and one ring chain of at most 500, each on one
# clock and none ending on a synchronizer's first stage
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
# the scan inputs and the port reached from a net through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

# spare flip-flops stay outside the chains
set plain {}
set spare_flops 0
set scan_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  }
  if {[regexp {^SDFH} $master]} { incr scan_total }
}
set chain_faults {}
set chained 0
set lengths {}
for {set chain 0} {$chain <= 16} {incr chain} {
  set want_clock [expr {$chain == 16 ? "ring_clk" : "clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_faults "scan_in\[$chain\] drives nothing"; continue }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set next [lsearch -inline -index 0 $loads flop]
    if {$next eq ""} {
      set end [lindex [lsearch -inline -regexp -index 1 [lsearch -all -inline -index 0 $loads port] {^scan_out}] 1]
      if {$end eq "" && [info exists ::env(CHECK_DEBUG)]} {
        puts "chain $chain stops at net [$net getName]: [lmap i [$net getITerms] {list [[$i getInst] getName] [[[$i getInst] getMaster] getName] [[$i getMTerm] getName]}]"
      }
      break
    }
    set last [lindex $next 1]
    incr length
    lappend clocks [clock_port [$last findITerm CLK]]
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL" || $length > 2000} break
  }
  incr chained $length
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$end'" }
  if {$length > 500 || $length == 0} { lappend chain_faults "chain $chain has $length flip-flops" }
  if {[lsort -unique $clocks] ne $want_clock} { lappend chain_faults "chain $chain on [lsort -unique $clocks]" }
  if {$last ne "" && [regexp {first_stage} [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
}
if {$chained != $scan_total} { lappend chain_faults "$chained of $scan_total scan flip-flops on chains" }
if {[llength $plain]} { lappend chain_faults "[llength $plain] flip-flops without scan" }
verdict scan [expr {[llength $chain_faults] == 0}] "lengths $lengths, $spare_flops spare flip-flops outside the chains; [join [lrange $chain_faults 0 9] {, }]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
