source flow/common.tcl
source flow/noc_slice/setup.tcl

# A copy of the placed design with four faults that check_floorplan must find: s0's pins below s1's, the third
# SRAM of egress 0 turned to face the back of the second, a cell in an SRAM's halo, and an east pin on the north
# side.
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach bterm [$block getBTerms] {
  if {[string match s0_* [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 100}]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list [expr {$pin_depth / 2}] $y] \
      -pin_size [list $pin_depth $width]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {g_egress*0*.u_egress.strobe*} [$inst getName]]} {
    set sram $inst
  }
}
set box [$sram getBBox]
set x [$box xMin]
set y [$box yMin]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [[$sram getBBox] xMax] [[$sram getBBox] yMin]
    break
  }
}

set die [$block getDieArea]
set x [expr {[$die xMax] / 2.0 / $dbu}]
set y [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]
place_pin -pin_name m0_awvalid -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_depth]

write_db $build_dir/damaged.odb
