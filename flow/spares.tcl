# Spare cells for metal-only changes: groups of small gates and flip-flops, spread over the rows so that every
# point of the standard-cell area has a group close by. Each flip-flop clock joins the core clock ahead of the
# tree.
source [file join [file dirname [info script]] spare_groups.tcl]

set spare_groups 50
set spare_mix {
  inv INVx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_R 2
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# candidate points on the rows, thinned to one each 2 um
set points [spare_row_points $block [expr {2 * $dbu}]]
if {[llength $points] < $spare_groups} {
  error "spares: only [llength $points] row points for $spare_groups groups"
}
set sites [spare_sites $points $spare_groups]

set clock_net [[$block findBTerm clk] getNet]
set group 0
foreach site $sites {
  spare_group $block [format spare_%02d $group] $site $spare_mix $clock_net
  incr group
}

# gates and tie nets stay out of repair and removal; flip-flops stay free for the tree builder
set_dont_touch [get_cells -filter "ref_name != DFFHQNx1_ASAP7_75t_R" spare_*]
set_dont_touch [get_nets spare_*_low]
