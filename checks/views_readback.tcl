source [file join [file dirname [info script]] kit.tcl]

set side $::env(READBACK_SIDE)
set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set out_file $::env(READBACK_OUT)
set liberty $::env(READBACK_LIBERTY)
set abstract $::env(READBACK_LEF)

foreach path [list $liberty $abstract $::env(READBACK_SDC)] {
  if {![file exists $path]} {
    error "$path does not exist"
  }
}

# the corner's cells, for the drivers of the inputs and the flat block; the memories have one view for all
set library_dir $kit_platform/lib/NLDM
kit_read_cells $corner $::env(READBACK_CELLS)

# the block as its Liberty model and abstract under a wrapper, or flat from its netlist and parasitics
switch $side {
  model {
    read_lef $kit_platform/lef/asap7_tech_1x_201209.lef
    read_liberty $liberty
    read_lef $abstract
    read_verilog $::env(READBACK_WRAPPER)
    link_design views_top
  }
  flat {
    foreach macro $kit_macros {
      read_liberty $library_dir/$macro.lib
    }
    kit_read_design $views/tomato_sra.v tomato_sra
    read_spef $views/tomato_sra_$corner.spef
  }
  default {
    error "unknown side $side"
  }
}
suppress_message STA 1212
read_sdc $::env(READBACK_SDC)

# worst path of each kind through a port, as slack and arrival in ps; "none" where no check reaches it
proc worst_path {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
      error "unreadable path [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $arrival]
    }
  }
  if {![llength $worst]} {
    return {none none}
  }
  return [lmap value $worst { format %.2f $value }]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set out [open $out_file w]
puts $out [join {port direction setup hold arrival_max arrival_min} "\t"]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in {VDD VSS}} continue
  if {$port in $clock_ports} {
    puts $out [join [list $port clock - - - -] "\t"]
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    lassign [worst_path max -from $object] setup
    lassign [worst_path min -from $object] hold
    puts $out [join [list $port input $setup $hold - -] "\t"]
  } else {
    lassign [worst_path max -to $object] setup late
    lassign [worst_path min -to $object] hold early
    puts $out [join [list $port output $setup $hold $late $early] "\t"]
  }
}
close $out
puts "readback: $side $corner written to $out_file"
