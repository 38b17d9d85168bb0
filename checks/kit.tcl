set kit_platform $::env(FLOW_HOME)/platforms/asap7
set kit_macros {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x256}

proc kit_read_lefs {} {
  read_lef $::kit_platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::kit_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::kit_macros {
    read_lef $::kit_platform/lef/$macro.lef
  }
}

# Liberty of every threshold's cells at one corner, from the kit or from a run-time copy of its folder
proc kit_read_cells {corner {library_dir ""}} {
  if {$library_dir eq ""} {
    set library_dir $::kit_platform/lib/NLDM
  }
  foreach vt {RVT LVT SLVT} {
    foreach family {AO OA SIMPLE INVBUF SEQ} {
      set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $found]} {
        error "no $family $vt library for corner $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
}

# layout as DEF or netlist, whichever the path names
proc kit_read_design {path top} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  kit_read_lefs
  if {[string match *.def $path]} {
    read_def $path
  } else {
    read_verilog $path
    link_design $top
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "no design was read from $path"
  }
}

# physical cells without logic
proc kit_is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc kit_is_buffer {master} {
  regexp {^(BUFx|HB[0-9]x)} [$master getName]
}

proc kit_is_inverter {master} {
  regexp {^(INVx|CKINVDCx)} [$master getName]
}

proc kit_is_scan_flop {master} {
  regexp {^SDF[HL]x} [$master getName]
}

proc kit_is_flop {master} {
  regexp {^(SDF|DFF)} [$master getName]
}

proc kit_is_clock_gate {master} {
  regexp {^ICGx} [$master getName]
}

proc kit_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port behind a pin, through buffers, inverters and (for clocks) clock gates
proc kit_source {iterm {through_gates 0}} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [kit_driver $net]
    if {$driver eq ""} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[kit_is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[kit_is_inverter $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {$through_gates && [kit_is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
  return [list "" $inverted]
}
