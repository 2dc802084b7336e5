source flow/common.tcl
source flow/noc_slice/setup.tcl

# A copy of the clocked design in which a register behind s0_awvalid takes its clock through a buffer in the far
# corner of the core, over two long unbuffered wires. check_clock must find it off the port registers' mean and
# over the clock pin slew.
read_kit $typical_corner $flavours $macros
read_db $build_dir/cts.odb
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]

foreach endpoint [get_fanout -from [get_ports s0_awvalid] -endpoints_only -flat] {
  if {[get_property $endpoint lib_pin_name] eq "D"} {
    set register [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    break
  }
}
set clock_pin [$register findITerm CLK]
set leaf [$clock_pin getNet]

lassign [$register getLocation] x y
set far_x [expr {$x - [$core xMin] > [$core xMax] - $x ? [$core xMin] : [$core xMax] - $dbu}]
set far_y [expr {$y - [$core yMin] > [$core yMax] - $y ? [$core yMin] : [$core yMax] - $dbu}]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] clock_damage_buffer]
$buffer setLocation $far_x $far_y
$buffer setPlacementStatus PLACED
set net [odb::dbNet_create $block clock_damage_net]
$net setSigType CLOCK
$clock_pin disconnect
$clock_pin connect $net
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $net
global_connect
puts [format "%s clocked from %.1f %.1f um" [$register getName] [expr {$far_x / double($dbu)}] \
  [expr {$far_y / double($dbu)}]]

write_db $build_dir/clock_damaged.odb
