source [file join [file dirname [info script]] kit.tcl]

set design $::env(CLOCK_DESIGN)
set parasitics $::env(CLOCK_PARASITICS)
set corner $::env(CLOCK_CORNER)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# A drop-in layout holds the mean arrival of the layout that it replaces: CLOCK_REFERENCE_MEANS gives that
# layout's mean of each clock at this corner, and CLOCK_MEAN_LIMIT the distance allowed.
set reference_means {}
if {[info exists ::env(CLOCK_REFERENCE_MEANS)]} {
  set reference_means $::env(CLOCK_REFERENCE_MEANS)
  if {[llength $reference_means] % 2 || ![info exists ::env(CLOCK_MEAN_LIMIT)]} {
    puts "clock tree: FAIL, the reference means '$reference_means' are not clock and value pairs, or no limit is set"
    exit 1
  }
}

foreach path [list $design $::env(CLOCK_SDC) $parasitics] {
  if {$path ne "estimate" && ![file exists $path]} {
    error "$path does not exist"
  }
}

# libraries of the corner; the memories have one view for all
set library_dir $kit_platform/lib/NLDM
kit_read_cells $corner
foreach macro $kit_macros {
  read_liberty $library_dir/$macro.lib
}

if {[string match *.odb $design]} {
  read_db $design
} else {
  kit_read_design $design tomato_sra
}

# the functional constraints with the tree built, without on-chip variation, so that skew is the tree's own
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

switch -glob -- $parasitics {
  estimate {
    # clock wires as the flow estimates them
    source $kit_platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  default {
    read_spef $parasitics
  }
}

# latency of the rising edge at each flip-flop; memories and clock gates are left out
# Skew is taken between arrivals midway between early and late, so that it holds no early-late spread of one pin.
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks 0
  set macro_pins {}
  set sum 0.0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell in $kit_macros} { lappend macro_pins $pin }
    if {$cell in $kit_macros || [regexp {^ICGx} $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      puts "clock tree: FAIL, no arrival of $name at [get_full_name $pin]"
      exit 1
    }
    set midway [expr {($early + $late) / 2.0}]
    set pin_name [get_full_name $pin]
    if {$sinks == 0} {
      set min_latency $early
      set max_latency [list $late $pin_name]
      set first [list $midway $pin_name]
      set last [list $midway $pin_name]
    }
    set min_latency [expr {min($min_latency, $early)}]
    if {$late > [lindex $max_latency 0]} { set max_latency [list $late $pin_name] }
    if {$midway < [lindex $first 0]} { set first [list $midway $pin_name] }
    if {$midway > [lindex $last 0]} { set last [list $midway $pin_name] }
    set sum [expr {$sum + $midway}]
    incr sinks
  }
  if {$sinks == 0} {
    puts "clock tree: FAIL, $name reaches no flip-flop"
    exit 1
  }

  set insertion [lindex $max_latency 0]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  set verdict pass
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "clock tree: %s %-8s %6d flip-flops  latency min %6.1f max %6.1f ps  skew %5.1f ps  %s" \
    $corner $name $sinks $min_latency $insertion $skew $verdict]
  puts "clock tree: $corner $name latest [lindex $max_latency 1], skew from [lindex $first 1] to [lindex $last 1]"

  # the memories' clock lead over the flip-flops' mean arrival
  set mean [expr {$sum / $sinks}]
  puts [format "clock tree: %s %s mean arrival %.1f ps" $corner $name $mean]
  if {[llength $reference_means]} {
    if {![dict exists $reference_means $name]} {
      puts "clock tree: FAIL, no reference mean arrival of $name at $corner"
      set failed 1
    } else {
      set reference [dict get $reference_means $name]
      set difference [expr {$mean - $reference}]
      set verdict pass
      if {abs($difference) > $::env(CLOCK_MEAN_LIMIT)} {
        set verdict FAIL
        set failed 1
      }
      puts [format "clock tree: %s %s mean arrival %.1f ps against the reference's %.1f ps: %+.1f ps, limit %s ps  %s" \
        $corner $name $mean $reference $difference $::env(CLOCK_MEAN_LIMIT) $verdict]
      if {$verdict eq "FAIL"} {
        puts [format "clock tree: FAIL, %s mean arrival differs from the reference by %+.1f ps at %s" $name $difference $corner]
      }
    }
  }
  foreach pin $macro_pins {
    set midway [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts [format "clock tree: %s %s macro %s at %.1f ps, %.1f ps ahead of the flip-flops' mean %.1f ps" \
      $corner $name [get_full_name $pin] $midway [expr {$mean - $midway}] $mean]
  }
  if {$insertion > $insertion_limit} {
    puts [format "clock tree: FAIL, %s insertion delay %.1f ps at %s is above %s ps" $name $insertion $corner $insertion_limit]
  }
  if {$skew > $skew_limit} {
    puts [format "clock tree: FAIL, %s skew %.1f ps at %s is above %s ps" $name $skew $corner $skew_limit]
  }
}
exit $failed
