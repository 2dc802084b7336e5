source flow/common.tcl
source flow/noc_slice/setup.tcl

# A copy of the placed design with faults that check_floorplan must name, each listed by a line of its message in
# damaged_faults.txt: s0's pins below s1's, the third SRAM of egress 0 turned to face the back of the second, a cell
# in an SRAM's halo, an east pin on the north side, and five scan faults.
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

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
lappend faults "pins of s0 and s1 are not in order"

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
lappend faults "macro [$sram getName] faces west"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [[$sram getBBox] xMax] [[$sram getBBox] yMin]
    lappend faults "[$inst getName] lies in the halo of [$sram getName]"
    break
  }
}

set die [$block getDieArea]
set x [expr {[$die xMax] / 2.0 / $dbu}]
set y [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]
place_pin -pin_name m0_awvalid -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_depth]
lappend faults "port m0_awvalid is on the north side, not east"

# scan chains as stitched, read before any of them is damaged
proc next_flop {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

proc chain_flops {chain} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set flop [next_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

foreach chain {2 3 4 5 8 16} {
  set flops($chain) [chain_flops $chain]
  if {[llength $flops($chain)] < 40} {
    error "floorplan_damage: chain $chain holds [llength $flops($chain)] flops"
  }
}

# Moves the SI of one flop onto the SI net of an earlier flop of its chain, which takes the earlier flop and those
# between them off the chain and closes the gap.
proc bypass {first resumed} {
  set net [[$first findITerm SI] getNet]
  [$first findITerm SI] disconnect
  [$resumed findITerm SI] disconnect
  [$resumed findITerm SI] connect $net
}

# a flop of chain 2 back on its plain master
set flop [lindex $flops(2) 100]
bypass $flop [lindex $flops(2) 101]
set scan_master [[$flop getMaster] getName]
set plain_master DFFHQNx1_ASAP7_75t_R
dict for {plain twin} $scan_twins {
  if {$twin eq $scan_master} {
    set plain_master $plain
  }
}
set name [$flop getName]
set location [$flop getLocation]
set orient [$flop getOrient]
set nets {}
foreach pin {D CLK QN} {
  dict set nets $pin [[$flop findITerm $pin] getNet]
}
odb::dbInst_destroy $flop
set flop [odb::dbInst_create $block [[ord::get_db] findMaster $plain_master] $name]
$flop setLocation {*}$location
$flop setOrient $orient
$flop setPlacementStatus PLACED
dict for {pin net} $nets {
  if {$net ne "NULL"} {
    [$flop findITerm $pin] connect $net
  }
}
lappend faults "flip-flop $name is a $plain_master"

# chain 5 cut at its 1,001st flop
set flop [lindex $flops(5) 1000]
[$flop findITerm SI] disconnect
lappend faults "chain 5 is cut after 1000 flops, at [[lindex $flops(5) 999] getName]"

# chain 8 shortened by 100 flops
set first [lindex $flops(8) 501]
bypass $first [lindex $flops(8) 601]
lappend faults "chain 8 holds [expr {[llength $flops(8)] - 100}] flops"
lappend faults "100 scan flops from [$first getName] to [[lindex $flops(8) 600] getName] are on no chain"

# chain 3 run on into chain 4, scan_out[3] left undriven
set out_net [[$block findBTerm "scan_out\[3\]"] getNet]
[$out_net getFirstOutput] disconnect
set first [lindex $flops(4) 0]
[$first findITerm SI] disconnect
[$first findITerm SI] connect [[[lindex $flops(3) end] findITerm QN] getNet]
lappend faults "chain 3 ends at scan_out\[4\], not scan_out\[3\]"
lappend faults "chain 4 is cut after 0 flops, at scan_in\[4\]"

# a flop of the apb_clk chain on no chain
set flop [lindex $flops(16) 30]
bypass $flop [lindex $flops(16) 31]
lappend faults "scan flop [$flop getName] is on no chain"

write_db $build_dir/damaged.odb
set listing [open $build_dir/damaged_faults.txt w]
puts $listing [join $faults \n]
close $listing
