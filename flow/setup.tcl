# paths and run settings come from the make include
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top tomato_sra
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

set outline base
if {[info exists ::env(OUTLINE)]} { set outline $::env(OUTLINE) }

# technology and cells
set vts {R L SL}
set macro_masters {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x256}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $vts {
    set vt_name ${vt}VT
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt_name}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib
  }

  # the macros have a typical view only, used at both corners
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
suppress_message STA 1212

# No scan twin exists for DFFHQx4, and the platform bars the thin cells. At 850 MHz repairs keep to RVT and
# LVT, so that SLVT stays far under its share of the cells; the 1 GHz grade's repairs may take SLVT cells on
# the paths that need them. The HB delay cells are freed for hold repair alone.
set grade 850
if {[info exists ::env(GRADE)]} { set grade $::env(GRADE) }
if {$grade eq "1g"} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
}
set hold_cells {}
foreach vt {R L} {
  foreach cell {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    lappend hold_cells ${cell}_ASAP7_75t_$vt
  }
}

# wire values for estimates; clock trunks run on M5
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# constraints
# A constraint that names nothing, or an endpoint left untimed, must stop the run here and not at sign-off.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line {(not found|matches nothing|no match)} $log]
  if {$unmatched > 0} {
    error "constraints: $unmatched object queries in $sdc match nothing"
  }
}

# An endpoint that a path delay exception alone constrains (a reset pin into its synchronizer) is listed by
# check_setup but timed, so each one listed is looked up before it counts.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [utl::teeStringEnd]
  if {[regexp -line {unclocked register} $log]} {
    error "constraints: registers without a clock"
  }
  set untimed {}
  set listing 0
  foreach line [split $log "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {!$listing} continue
    if {![regexp {^  (\S+)$} $line -> name]} {
      set listing 0
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [expr {[string first / $name] < 0 ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
    if {[llength $object]} {
      with_output_to_variable paths { report_checks -to $object -format end }
      if {[regexp {\((MET|VIOLATED)\)} $paths]} continue
    }
    lappend untimed $name
  }
  if {[llength $untimed]} {
    error "constraints: [llength $untimed] unconstrained endpoints: [lrange $untimed 0 9]"
  }
}

# every supply pin on its net, every supply net joined to its block pins
proc check_supplies {args} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "power grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "power grid: $unconnected supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# extracted wires for the timer
proc extract_wires {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/extracted.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/extracted.spef
  }
}

# violations in a report of the router
proc router_violations {file} {
  if {![file exists $file]} { return 0 }
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $in
  return $count
}

# worst slack in ps, max for setup and min for hold
proc worst_slack {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  if {![regexp {worst slack \w+ ([-0-9.]+)} $text -> slack]} {
    error "no $side slack in: $text"
  }
  return $slack
}

# share of SLVT among the logic cells, fillers, decaps and taps aside
proc report_vt_share {file} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set out [open $file w]
  dict for {vt count} $counts {
    puts $out [format "%-4s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  puts $out [format "all  %7d" $total]
  close $out
}

# clock arrival at the registers of one clock, macros aside: insertion and skew at each corner
proc report_register_latency {clock file} {
  set out [open $file a]
  foreach scene {slow fast} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {![string match */CLK [get_full_name $pin]]} continue
      with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $out [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $clock $scene [llength $arrivals] $low $high $mean [expr {$high - $low}]]
  }
  close $out
}

# reload a saved stage with its constraints
proc load_stage {name} {
  read_db $::results/$name.odb
  read_constraints $::env(SDC_FILE)
  set_wire_values
}
