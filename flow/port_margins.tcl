source [file join [file dirname [info script]] .. checks kit.tcl]

set corner $::env(MARGIN_CORNER)
set library_dir $kit_platform/lib/NLDM
kit_read_cells $corner
foreach macro $kit_macros {
  read_liberty $library_dir/$macro.lib
}
kit_read_design $::env(MARGIN_DEF) tomato_sra

# the mode's constraints as sign-off reads them, on the extracted wires
set ::clock_tree_built 1
read_spef $::env(MARGIN_SPEF)
read_sdc $::env(MARGIN_SDC)

# worst slack over each interface's inputs and outputs, in ps
set interfaces {frm_ {frm_*} hret_ {hret_*} rel_ {rel_*} wup_ {wup_*} slow_ {slow_*} evt_ {evt_*}
                ring_ {ring_in_* ring_out_*} scan_ {scan_in* scan_out*}}
proc worst {ports property} {
  set worst ""
  foreach port $ports {
    # the unread bits of a host return drive nothing and carry no slack
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  expr {$worst eq "" ? "-" : [format %.1f $worst]}
}
puts [format "margins: %s %-8s %9s %9s %9s %9s" $corner interface "setup in" "setup out" "hold in" "hold out"]
foreach {name patterns} $interfaces {
  set inputs [get_ports -quiet [lmap pattern $patterns {set pattern}] -filter "direction == input"]
  set outputs [get_ports -quiet [lmap pattern $patterns {set pattern}] -filter "direction == output"]
  puts [format "margins: %s %-8s %9s %9s %9s %9s" $corner $name [worst $inputs slack_max] [worst $outputs slack_max] \
    [worst $inputs slack_min] [worst $outputs slack_min]]
}
