source flow/common.tcl
source flow/noc_slice/setup.tcl

if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
} else {
  set database $build_dir/place.odb
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# the first five of a kind, and a count of all at the end
proc fail_some {kind message} {
  global counts
  if {[incr counts($kind)] <= 5} {
    fail $message
  }
}
array set counts {}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline and utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
set aspect [expr {double([$core dy]) / [$core dx]}]
puts [format "utilization %.1f%% (limit %.0f%%), core %.1f x %.1f um" $utilization $utilization_limit \
  [um [$core dx]] [um [$core dy]]]
if {$utilization > $utilization_limit} {
  fail [format "utilization %.1f%% is over %.0f%%" $utilization $utilization_limit]
}
if {$aspect < 1.05 || $aspect > 1.15} {
  fail [format "core is %.2f tall to 1 wide, not about 1.1" $aspect]
}

# macros: in their row's band, on the grid, pin edge facing logic
set band [expr {[$core dy] / double($rows)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set row ""
  foreach group $macro_groups {
    lassign $group pattern first_row columns
    if {[regexp $pattern $name -> index]} {
      set row [expr {$first_row + $index}]
    }
  }
  if {$row eq ""} {
    fail "macro $name belongs to no macro group"
    continue
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set band_top [expr {[$core yMax] - $row * $band}]
  if {$middle > $band_top || $middle < $band_top - $band} {
    fail "macro $name lies outside the band of row $row"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient], which moves its pins off the M4 tracks"
  }
  set site_steps [expr {([$box xMin] - [$core xMin]) % round(0.054 * $dbu)}]
  set row_steps [expr {([$box yMin] - [$core yMin]) % round(0.27 * $dbu)}]
  if {$site_steps != 0 || $row_steps != 0} {
    fail "macro $name is off the placement grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed"
  }

  # channels to the other macros
  set channel [expr {round($min_channel * $dbu)}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] + $channel && [$box xMax] > [$other_box xMin] - $channel &&
        [$box yMin] < [$other_box yMax] + $channel && [$box yMax] > [$other_box yMin] - $channel} {
      fail "macro $name is less than $min_channel um from [$other getName]"
    }
  }

  # the side of the signal pins, and the free distance in front of it
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set east [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0}]
  set free [expr {$east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$east && [$other_box xMin] >= [$box xMax]} {
      set free [expr {min($free, [$other_box xMin] - [$box xMax])}]
    } elseif {!$east && [$other_box xMax] <= [$box xMin]} {
      set free [expr {min($free, [$box xMin] - [$other_box xMax])}]
    }
  }
  if {[um $free] < $pin_clearance} {
    set side [expr {$east ? "east" : "west"}]
    fail [format "macro %s faces %s with %.1f um in front of its pins" $name $side [um $free]]
  }
}

# keep-outs: no cell in a macro's halo
# Cells are sorted by their west edge, so that each macro looks only at those within a cell's width of its halo.
set halo [expr {round($macro_halo * $dbu)}]
set cells {}
set widest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x_low [$box xMin]
  set x_high [$box xMax]
  lappend cells [list $x_low $x_high [$box yMin] [$box yMax] $inst]
  set widest [expr {max($widest, $x_high - $x_low)}]
}
set cells [lsort -integer -index 0 $cells]
foreach macro $macros {
  set keep [$macro getBBox]
  set keep_x_low [expr {[$keep xMin] - $halo}]
  set keep_x_high [expr {[$keep xMax] + $halo}]
  set keep_y_low [expr {[$keep yMin] - $halo}]
  set keep_y_high [expr {[$keep yMax] + $halo}]
  set first [lsearch -sorted -integer -bisect -index 0 $cells [expr {$keep_x_low - $widest}]]
  foreach cell [lrange $cells [expr {$first + 1}] end] {
    lassign $cell x_low x_high y_low y_high inst
    if {$x_low >= $keep_x_high} break
    if {$x_high > $keep_x_low && $y_low < $keep_y_high && $y_high > $keep_y_low} {
      fail_some "cells in macro halos" "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# pins: sides, layers and order
set middle_low [expr {[$core yMin] + [$core dy] / 4.0}]
set middle_high [expr {[$core yMin] + 3 * [$core dy] / 4.0}]
set extent {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side south
  }
  set port [lindex [split $name _] 0]
  if {$port in $west_ports} {
    set expected west
  } elseif {$port in $east_ports} {
    set expected east
  } else {
    set expected north
    set port north
  }
  if {$side ne $expected} {
    fail "port $name is on the $side side, not $expected"
  }
  set layers [expr {$expected eq "north" ? $north_pin_layers : $side_pin_layers}]
  if {$layer ni $layers} {
    fail "port $name is on $layer, not on [join $layers { or }]"
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $max_route_layer] getRoutingLevel]} {
    fail "port $name is above $max_route_layer"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$expected eq "east" && ($y < $middle_low || $y > $middle_high)} {
    fail "port $name is outside the middle half of the east side"
  }
  if {![dict exists $extent $port]} {
    dict set extent $port [list $y $y]
  }
  lassign [dict get $extent $port] low high
  dict set extent $port [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
}
foreach order [list $west_ports $east_ports] {
  foreach upper [lrange $order 0 end-1] lower [lrange $order 1 end] {
    if {[lindex [dict get $extent $upper] 0] <= [lindex [dict get $extent $lower] 1]} {
      fail "pins of $upper and $lower are not in order, north to south"
    }
  }
}

# routing layers of the flow
if {[[$tech findLayer $max_route_layer] getRoutingLevel] > 7} {
  fail "signals may route on $max_route_layer, above M7"
}

# scan ports
foreach port {scan_in scan_out} {
  set bits 0
  foreach bterm [$block getBTerms] {
    if {[string match "$port\\\[*" [$bterm getName]]} {
      incr bits
    }
  }
  if {$bits != $scan_chains} {
    fail "$port has $bits bits, not $scan_chains"
  }
}

# the input port behind a net, through cells of the given pattern
# Placement repair buffers scan_en in long chains (94 buffers deep at most in r06), so the walk allows 1,000.
proc port_behind {net cells} {
  global behind
  set path {}
  set port ""
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    if {[info exists behind($net,$cells)]} {
      set port $behind($net,$cells)
      break
    }
    lappend path $net
    set found 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
        set found 1
      }
    }
    if {$found} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp $cells [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach walked $path {
    set behind($walked,$cells) $port
  }
  return $port
}

# flip-flops and clock gates
# The synchronizer stages keep their flops with an asynchronous set and clear, which have no scan twin.
set enable_cells {^(BUF|HB)}
set clock_cells {^(BUF|HB|INV|ICG)}
set scan_flops {}
array set flops_on {noc_clk 0 apb_clk 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
  set master_name [$master getName]
  set name [$inst getName]
  if {[string match ICG* $master_name]} {
    if {[port_behind [[$inst findITerm SE] getNet] $enable_cells] ne "scan_en"} {
      fail_some "clock gates without scan_en" "clock gate $name is not enabled by scan_en in test"
    }
  } elseif {[$master findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
    set clock [port_behind [[$inst findITerm CLK] getNet] $clock_cells]
    set clock_of($inst) $clock
    if {[info exists flops_on($clock)]} {
      incr flops_on($clock)
    } else {
      fail_some "scan flops off noc_clk and apb_clk" "scan flop $name is clocked from '$clock'"
    }
    if {[port_behind [[$inst findITerm SE] getNet] $enable_cells] ne "scan_en"} {
      fail_some "scan flops without scan_en" "scan flop $name is not enabled by scan_en"
    }
  } elseif {[string match DFFASRHQN* $master_name] && [regexp {\.(first_stage|second_stage)} $name]} {
    continue
  } elseif {[dict exists $scan_twins $master_name]} {
    fail_some "flip-flops left out of scan" \
      "flip-flop $name is a $master_name, left unswapped for [dict get $scan_twins $master_name]"
  } else {
    fail_some "flip-flops left out of scan" "flip-flop $name is a $master_name, which has no scan twin"
  }
}
if {![llength $scan_flops]} {
  fail "the design has no scan flops"
}

# SI pins and scan_out ports on a net, through buffers and inverters
# The functional loads of a flop are searched too, so that an SI pin among them shows as a fork.
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops [$iterm getInst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [list $flops $ports]
}

# chains from scan_in to scan_out, 16 on noc_clk and the last on apb_clk
set noc_chains [expr {$scan_chains - 1}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set clock [expr {$chain < $noc_chains ? "noc_clk" : "apb_clk"}]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "chain $chain has no scan_in\[$chain\] net"
    lappend lengths -
    continue
  }
  set net [$in_port getNet]
  set at "scan_in\[$chain\]"
  set length 0
  set strays 0
  set whole 0
  while {1} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] + [llength $ports] > 1} {
      set loads $ports
      foreach flop $flops {
        lappend loads [$flop getName]
      }
      fail "chain $chain forks after $length flops: $at drives [join $loads { and }]"
      break
    }
    if {![llength $flops]} {
      if {![llength $ports]} {
        fail "chain $chain is cut after $length flops, at $at"
      } elseif {[lindex $ports 0] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [lindex $ports 0], not scan_out\[$chain\]"
      } else {
        set whole 1
      }
      break
    }
    set flop [lindex $flops 0]
    if {[info exists chain_of($flop)]} {
      if {$chain_of($flop) == $chain} {
        fail "chain $chain loops back to [$flop getName] after $length flops"
      } else {
        fail "chain $chain runs into chain $chain_of($flop) at [$flop getName]"
      }
      break
    }
    set chain_of($flop) $chain
    incr length
    if {$clock_of($flop) ne $clock} {
      incr strays
    }
    set at [$flop getName]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain is cut after $length flops, at $at"
      break
    }
  }
  lappend lengths [expr {$whole ? $length : "-"}]
  if {$strays} {
    fail "chain $chain has $strays of its flops off $clock"
  }

  # The flow splits each clock's flops into equal chains, so a chain holds its share rounded down or up.
  if {!$whole} continue
  set chains_on [expr {$chain < $noc_chains ? $noc_chains : 1}]
  set shortest [expr {$flops_on($clock) / $chains_on}]
  set longest [expr {$shortest + ($flops_on($clock) % $chains_on > 0)}]
  if {$length < $shortest || $length > $longest} {
    set share [expr {$shortest == $longest ? $shortest : "$shortest or $longest"}]
    fail "chain $chain holds $length flops, not $share"
  }
}
puts "scan flops: $flops_on(noc_clk) on noc_clk, $flops_on(apb_clk) on apb_clk"
puts "chain lengths: [join $lengths { }]"

# scan flop behind a net, back through buffers and inverters
proc scan_driver {net} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# scan flops on no chain, in runs of flops stitched to each other
set loose {}
set heads {}
foreach inst $scan_flops {
  if {![info exists chain_of($inst)]} {
    lappend loose $inst
    set is_loose($inst) 1
  }
}
foreach inst $loose {
  set previous [scan_driver [[$inst findITerm SI] getNet]]
  if {$previous ne "" && [info exists is_loose($previous)]} {
    set next_of($previous) $inst
  } else {
    lappend heads $inst
  }
}
set in_runs 0
foreach head $heads {
  set last $head
  set count 1
  set in_run($head) 1
  while {[info exists next_of($last)] && ![info exists in_run($next_of($last))]} {
    set last $next_of($last)
    set in_run($last) 1
    incr count
  }
  if {$count == 1} {
    fail_some "runs of scan flops on no chain" "scan flop [$head getName] is on no chain"
  } else {
    fail_some "runs of scan flops on no chain" \
      "$count scan flops from [$head getName] to [$last getName] are on no chain"
  }
  incr in_runs $count
}
if {$in_runs < [llength $loose]} {
  fail "[expr {[llength $loose] - $in_runs}] more scan flops on no chain are stitched in a loop or a fork"
}

foreach kind [array names counts] {
  if {$counts($kind) > 5} {
    fail "$counts($kind) $kind in all"
  }
}

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures in $database"
}
puts "check_floorplan: $database meets the floorplan and scan targets"
