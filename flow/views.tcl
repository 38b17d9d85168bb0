# paths and run settings come from the make include
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set top tomato_sra
set_thread_count $::env(VIEW_THREADS)

# timing settings of the layout tool, kept with its other files
if {[info exists ::env(VIEW_SETTINGS)]} {
  source $::env(VIEW_SETTINGS)
}

# technology and cells
set macro_masters {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x256}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# cell libraries of one corner; the memories have a typical view only, which serves every corner
proc read_corner_libraries {tag args} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $::macro_masters {
    read_liberty {*}$args $::platform/lib/NLDM/$master.lib
  }
}

proc microns {values} {
  join [lmap value $values { format %.3f [expr {$value / 1000.0}] }]
}

# early and late arrival of a clock's rising edge at a pin
proc clock_arrival {clock pin args} {
  with_output_to_variable text { report_arrival {*}$args -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  list $early $late
}

# rectangles of a box less the holes in it, as upright slabs merged along x
proc box_less_holes {box holes} {
  lassign $box left bottom right top
  set edges [list $left $right]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      lappend edges [expr {max($x0, $left)}] [expr {min($x1, $right)}]
    }
  }
  set edges [lsort -integer -unique $edges]

  set slabs {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set covered {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $x0 && $hx1 >= $x1 && $hy1 > $bottom && $hy0 < $top} {
        lappend covered [list [expr {max($hy0, $bottom)}] [expr {min($hy1, $top)}]]
      }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $x1
    } else {
      lappend slabs [list $x0 $x1 $free]
    }
  }

  set boxes {}
  foreach slab $slabs {
    lassign $slab x0 x1 free
    foreach span $free {
      lappend boxes [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
  return $boxes
}

switch $::env(VIEW_STEP) {
  extract {
    # a library first, for the units of the platform's wire values
    read_corner_libraries TT
    read_def $::env(VIEW_DEF)
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(VIEW_SPEF)
  }

  abstract {
    read_db $results/6_final.odb
    set block [ord::get_db_block]

    # a fault put in on purpose, for the read-back check's own test
    if {[info exists ::env(VIEW_CASE)]} {
      source $::env(VIEW_CASE)
    }

    # outline
    set die [$block getDieArea]
    set out [open $::env(VIEW_LEF) w]
    puts $out "VERSION 5.8 ;"
    puts $out "BUSBITCHARS \"\[\]\" ;"
    puts $out "DIVIDERCHAR \"/\" ;"
    puts $out ""
    puts $out "MACRO $top"
    puts $out "  CLASS BLOCK ;"
    puts $out "  ORIGIN 0 0 ;"
    puts $out "  FOREIGN $top 0 0 ;"
    puts $out "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
    puts $out "  SYMMETRY X Y ;"

    # pins with the shapes of the final layout
    set supply_shapes {}
    set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
    foreach bterm $bterms {
      set use [$bterm getSigType]
      puts $out "  PIN [$bterm getName]"
      puts $out "    DIRECTION [$bterm getIoType] ;"
      puts $out "    USE $use ;"
      foreach bpin [$bterm getBPins] {
        puts $out "    PORT"
        set last ""
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$layer ne $last} {
            puts $out "      LAYER $layer ;"
            set last $layer
          }
          puts $out "        RECT [microns $shape] ;"
          if {$use in {POWER GROUND}} {
            dict lappend supply_shapes $layer $shape
          }
        }
        puts $out "    END"
      }
      puts $out "  END [$bterm getName]"
    }

    # Every routing layer is closed over the whole block, so that the top routes nothing across it. Signal
    # pins lie inside the obstruction, as on the platform's memories; the supply pins are left open, so
    # that the top grid lands on them.
    puts $out "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      set holes [expr {[dict exists $supply_shapes $layer] ? [dict get $supply_shapes $layer] : {}}]
      puts $out "    LAYER $layer ;"
      foreach box [box_less_holes [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $holes] {
        puts $out "      RECT [microns $box] ;"
      }
    }
    puts $out "  END"
    puts $out "END $top"
    puts $out ""
    puts $out "END LIBRARY"
    close $out

    # netlists without the physical cells, as the final netlist
    set physical {TAPCELL_ASAP7_75t_R}
    foreach vt {R L SL} {
      foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical ${cell}_ASAP7_75t_$vt
      }
    }
    write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
    write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_SUPPLY_NETLIST)
  }

  reference {
    # every corner at once, so that one register serves the budgets at all of them
    set corners $::env(VIEW_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      read_corner_libraries $corner -corner $corner
    }
    suppress_message STA 1212
    read_db $results/6_final.odb
    foreach corner $corners {
      read_spef -corner $corner $::env(VIEW_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)

    # register nearest the mean arrival of each clock, with the mean and its own arrival at each corner
    set out [open $::env(VIEW_REFERENCE) w]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set words [at_mean_arrival $name]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        error "$name has no reference register; is the clock tree built?"
      }
      set pin [lindex $words $at+1]
      set means {}
      set arrivals {}
      foreach corner $corners {
        dict set means $corner [format %.1f [mean_clock_arrival $name $corner]]
        lassign [clock_arrival $name $pin -scene $corner] early late
        dict set arrivals $corner [format %.1f [expr {($early + $late) / 2.0}]]
      }
      puts $out [list $name [dict create pin [get_full_name $pin] mean $means arrival $arrivals]]
    }
    close $out
  }

  model {
    # one corner a session: with several loaded, a fast model was seen to take the slow clock-to-output
    set corner $::env(VIEW_CORNER)
    read_corner_libraries $corner
    suppress_message STA 1212
    read_db $results/6_final.odb
    read_spef $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $top $::env(VIEW_LIBERTY)

    # The resets are bounded from the pin without clock latency, while the model counts the latency of the
    # register behind each into its check. That latency, early as a setup check takes it, is written out for
    # the Liberty to be put right.
    set in [open $::env(VIEW_SDC)]
    set constraints [read $in]
    close $in
    set out [open $::env(VIEW_LATENCIES) w]
    set pattern {^set_max_delay .*-ignore_clock_latency .*-from (\[get_ports [^]]*\])$}
    foreach {line query} [regexp -all -inline -line $pattern $constraints] {
      foreach port [subst $query] {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $ends] != 1} {
          error "[get_full_name $port] reaches [llength $ends] registers, not one"
        }
        set end [lindex $ends 0]
        set clock [get_name [get_property $end endpoint_clock]]
        lassign [clock_arrival $clock [get_property $end endpoint_clock_pin]] early late
        puts $out "[get_full_name $port] $early"
      }
    }
    close $out
  }

  default {
    error "unknown step $::env(VIEW_STEP)"
  }
}
