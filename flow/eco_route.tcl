source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_def $::env(ECO_BASE_DEF)
read_constraints $::env(SDC_FILE)
set_wire_values
set block [ord::get_db_block]

# connectivity edits
set changed [dict create]

set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set words [split [string trim $line] " "]
  switch -- [lindex $words 0] {
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
      }
      dict set changed $name [odb::dbNet_create $block $name]
    }
    connect {
      lassign [lrange $words 1 end] inst_name pin net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "eco: no net $net_name" }
      set old [$iterm getNet]
      if {$old eq $net} continue
      if {$old ne "NULL"} {
        $iterm disconnect
        dict set changed [$old getName] $old
      }
      $iterm connect $net
      dict set changed $net_name $net
    }
    "" {}
    default { error "eco: cannot read edit '$line'" }
  }
}
close $edits

# clock and supply wiring stays as it is
dict for {name net} $changed {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    error "eco: the patch changes [string tolower [$net getSigType]] net $name"
  }
}
puts "eco: [dict size $changed] nets change: [lsort [dict keys $changed]]"

# The router may move the wires of regular nets to make way, so a held net is made special, with its wires
# copied as special wiring, which the router takes as fixed shapes. Its own wire is detached and comes back
# once the route is done.
proc hold {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    dict set ::detached [$net getName] $wire
  }
  $net setSpecial
  dict set ::held [$net getName] [shape_signature $net]
}

proc free {name} {
  set net [$::block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[dict exists $::detached $name]} {
    [dict get $::detached $name] attach $net
    dict unset ::detached $name
  }
  dict unset ::held $name
}

proc shape_signature {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend boxes [list [$via getName] {*}[$box getViaXY]]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$net getWire] [lsort $boxes]]
}

proc wire_level {net} {
  set level 0
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# A net whose wire reaches above the top layer of this session keeps it and is routed in a second pass, up to
# its own top layer, so that the first pass keeps every new wire low.
set top_layer $::env(ECO_TOP_LAYER)
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set passes [dict create]
dict for {name net} $changed {
  dict lappend passes [expr {max($top_level, [wire_level $net])}] $name
}

set held [dict create]
set detached [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    hold $net
  }
}
puts "eco: [expr {[dict size $held] - [dict size $changed]}] nets held"

proc route_pass {names level} {
  set layer [[[ord::get_db_tech] findRoutingLayer $level] getName]
  set_routing_layers -signal M2-$layer
  foreach name $names {
    free $name
  }
  if {[catch {global_route -congestion_report_file $::reports/eco_congestion.rpt} message]} {
    puts "eco: global route up to $layer fails: $message"
    exit 2
  }
  if {[catch {detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1} message]} {
    puts "eco: the route up to $layer stops: $message"
    exit 2
  }

  # A violation that the router leaves is taken up again from scratch, every held net still held: first the
  # changed nets that the report names lose their wires and are routed anew, then all nets of this pass.
  set violations [router_violations $::reports/eco_drc.rpt]
  for {set round 1} {$violations && $round <= 2} {incr round} {
    set own {}
    foreach name [expr {$round == 1 ? [violation_nets $::reports/eco_drc.rpt] : $names}] {
      if {$name in $names} { lappend own $name }
    }
    if {![llength $own]} break
    foreach name $own {
      set wire [[$::block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $violations violations up to $layer; round $round routes [llength $own] nets anew: [lsort $own]"
    if {[catch {global_route -congestion_report_file $::reports/eco_congestion.rpt} message]} {
      puts "eco: global route up to $layer fails in round $round: $message"
      exit 2
    }
    if {[catch {detailed_route -output_drc $::reports/eco_drc.rpt -verbose 1} message]} {
      puts "eco: the route up to $layer stops in round $round: $message"
      exit 2
    }
    set violations [router_violations $::reports/eco_drc.rpt]
  }

  set moved {}
  dict for {name signature} $::held {
    if {[shape_signature [$::block findNet $name]] ne $signature} { lappend moved $name }
  }
  if {[llength $moved]} {
    error "eco: the route changed [llength $moved] held nets: [lrange $moved 0 9]"
  }
  puts $::summary "up to $layer: [llength $names] nets routed ([join [lsort $names] {, }]), $violations violations"
  if {$violations} {
    close $::summary
    puts "eco: $violations violations left with routing up to $layer"
    exit 2
  }
  foreach name $names {
    hold [$::block findNet $name]
  }
}

# the nets that the router's report names at its violations
proc violation_nets {file} {
  set names [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} { dict set names $name 1 }
      }
    }
  }
  close $in
  return [dict keys $names]
}

set summary [open $reports/eco_route.rpt w]
foreach level [lsort -integer [dict keys $passes]] {
  set names [dict get $passes $level]
  if {[llength $names]} {
    route_pass $names $level
  }
}
close $summary

# every wire back in place, then the routed layout and the changed nets
foreach name [dict keys $held] {
  free $name
}
write_def $results/eco_routed.def
set out [open $results/eco_nets.txt w]
puts $out [join [lsort [dict keys $changed]] "\n"]
close $out
