source flow/common.tcl
source flow/noc_slice/setup.tcl

# A copy of the placed design in which the set and clear pins of row 0's gate flops are tied high, so noc_rst_n
# no longer reaches s0's valid and ready pins through them. check_reset_paths must find those five pins without a
# path in the func mode. In shift test_mode passes the pin around the flops, so that mode keeps its paths.
if {[info exists ::env(RESET_DB)]} {
  set database $::env(RESET_DB)
} else {
  set database $build_dir/place.odb
}
if {[info exists ::env(RESET_DAMAGED_DB)]} {
  set damaged $::env(RESET_DAMAGED_DB)
} else {
  set damaged $build_dir/reset_paths_damaged.odb
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  # the tie cells that placement put beside the flops carry their names too
  if {[regexp {^g_row_reset\\?\[0\\?\]\.u_west_gate\.u_sync\.} [$inst getName]] &&
      [string match DFF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 2} {
  error "reset_paths_damage: [llength $flops] gate flops in row 0, not 2"
}

set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] reset_damage_tie]
lassign [[lindex $flops 0] getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set high [odb::dbNet_create $block reset_damage_high]
[$tie findITerm [lindex $tie_high 1]] connect $high
foreach flop $flops {
  foreach name {SETN RESETN} {
    set iterm [$flop findITerm $name]
    $iterm disconnect
    $iterm connect $high
  }
  puts "[$flop getName]: SETN and RESETN tied high"
}
global_connect

write_db $damaged
