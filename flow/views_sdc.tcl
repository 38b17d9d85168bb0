array set option {-variant handoff -outline base -layout {}}
array set option [lrange $argv 0 end-2]
foreach name {-helper -reference} {
  if {![info exists option($name)]} {
    error "$name is missing"
  }
}
lassign [lrange $argv end-1 end] source_sdc out_file
set root [pwd]

# register pin and arrivals of each clock, from the routed block
set reference {}
set in [open $option(-reference)]
while {[gets $in line] >= 0} {
  if {[string trim $line] ne ""} {
    dict set reference {*}$line
  }
}
close $in

# The constraints run in an interpreter of their own, in which each command is recorded with the file and line
# that gave it, and each object query stands for its own text.
set records {}
set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_case_analysis set_timing_derate set_driving_cell
  set_drive set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks
  all_registers
}

proc format_word {word} {
  if {[string index $word 0] eq "\x01"} {
    return [string range $word 1 end]
  }
  if {[regexp {^[-\w.*/:]+$} $word]} {
    return $word
  }
  if {[catch {llength $word} count] || $count == 0} {
    error "can't write '$word' as a plain word"
  }
  foreach element $word {
    if {![regexp {^[^\s{}\\"$;]+$} $element]} {
      error "can't write '$word' as a plain list"
    }
  }
  return "{[join $word]}"
}

proc format_command {words} {
  join [lmap word $words { format_word $word }]
}

proc record {kind frame words} {
  if {[dict get $frame type] ne "source"} {
    error "[lindex $words 0] is not called from a constraint file"
  }
  lappend ::records [list $kind [file normalize [dict get $frame file]] [dict get $frame line] $words]
}

# A query comes back as its own text, marked so that it is written out as it stands.
proc query {args} {
  return "\x01\[[format_command $args]\]"
}

proc sourced {frame file} {
  set path [file normalize $file]
  if {$path eq [file normalize $::option(-helper)]} {
    record helper $frame {}
    return 0
  }
  if {[string first $::root/ $path] != 0} {
    error "$file lies outside the repository and can't be written out"
  }
  if {[dict get $frame type] eq "source"} {
    record source $frame {}
  }
  return 1
}

proc mean_arrival {clock} {
  if {![dict exists $::reference $clock]} {
    error "no reference register for $clock"
  }
  set pin [string map {[ \\[ ] \\]} [dict get $::reference $clock pin]]
  return [list -clock $clock -reference_pin "\x01\[get_pins {$pin}\]"]
}

set sdc [interp create]
$sdc alias __record record
$sdc alias __sourced sourced
$sdc alias at_mean_arrival mean_arrival
$sdc alias mean_clock_arrival error "mean_clock_arrival gives a number of one corner; use at_mean_arrival"
foreach command $commands {
  $sdc eval [list proc $command args "__record command \[info frame -1\] \[linsert \$args 0 $command\]"]
}
foreach name $queries {
  $sdc alias $name query $name
}
$sdc eval {
  rename source __source
  proc source {file} {
    if {[__sourced [info frame -1] $file]} {
      uplevel 1 [list __source $file]
    }
  }
}
$sdc eval {set ::clock_tree_built 1}
$sdc eval [list source $source_sdc]

# clock ports, which the model's constraints leave without a driving cell
set clock_ports {}
foreach item $records {
  lassign $item kind file line words
  if {$kind eq "command" && [lindex $words 0] eq "create_clock"} {
    set source [lindex $words end]
    if {![regexp {^\x01\[get_ports (\S+)\]$} $source -> name]} {
      error "clock on something other than a port: [format_word $source]"
    }
    lappend clock_ports $name
  }
}

# comments of each file are written out as the commands below them are reached
set lines {}
set cursor {}
array set file_lines {}
proc comments_before {file line {drop_last 0}} {
  if {![info exists ::file_lines($file)]} {
    set in [open $file]
    set ::file_lines($file) [split [read $in] "\n"]
    close $in
    dict set ::cursor $file 1
  }
  set groups {}
  set group {}
  for {set at [dict get $::cursor $file]} {$at < $line} {incr at} {
    set text [string trim [lindex $::file_lines($file) $at-1]]
    if {[string index $text 0] eq "#"} {
      lappend group $text
    } elseif {$text eq "" && [llength $group]} {
      lappend groups $group
      set group {}
    }
  }
  if {$drop_last} {
    set group {}
  }
  foreach earlier $groups {
    emit_group $earlier
  }
  emit_group $group
  dict set ::cursor $file [expr {max([dict get $::cursor $file], $line + 1)}]
}

proc emit_group {group} {
  if {![llength $group]} return
  if {[llength $::lines] && [lindex $::lines end] ne ""} {
    lappend ::lines ""
  }
  lappend ::lines {*}$group
}

proc emit {text} {
  lappend ::lines $text
}

set mode [file rootname [file tail $source_sdc]]
emit "# tomato_sra, $mode mode, $option(-outline) outline: constraints of the routed block"
if {$option(-layout) ne ""} {
  emit "# layout: $option(-layout)"
}
emit "# written from the block's own constraints; times in ps, capacitances in fF"
if {$option(-variant) eq "model"} {
  emit "# for the timing models, without driving cells on the clock ports"
}

foreach item $records {
  lassign $item kind file line words
  if {$kind eq "helper"} {
    # the helper's own comment gives way to the numbers it stands for
    comments_before $file $line 1
    emit_group {
      "# Each port budget counts from the mean arrival of its clock at the block's registers, midway between"
      "# early and late. The delays refer to the clock pin of the register nearest that mean at every corner"
      "# (-reference_pin), so the block must be timed with its clock tree propagated. Arrivals in ps, the mean"
      "# and the reference register's own:"
    }
    foreach {clock values} $reference {
      emit "#   $clock at [dict get $values pin]"
      set figures [lmap {corner mean} [dict get $values mean] {
        format "%s %s (%s)" $corner $mean [dict get $values arrival $corner]
      }]
      emit "#     [join $figures {, }]"
    }
    continue
  }
  comments_before $file $line
  if {$kind ne "command"} continue

  # the model's clocks start at the pins, and the top times its own tree up to them
  if {$option(-variant) eq "model" && [lindex $words 0] eq "set_driving_cell"} {
    set objects [lindex $words end]
    if {[regexp {^\x01\[get_ports \{?([^\}\]]+)\}?\]$} $objects -> names]} {
      set clocks 0
      foreach name $names {
        incr clocks [expr {$name in $clock_ports}]
      }
      if {$clocks == [llength $names]} {
        emit "# no driving cell on the clock ports, which the top drives from its own tree"
        continue
      }
      if {$clocks} {
        error "a driving cell names clock and other ports at once: [format_word $objects]"
      }
    }
  }
  emit [format_command $words]
}

set out [open $out_file w]
puts $out [join $lines "\n"]
close $out
