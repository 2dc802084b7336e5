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

# keep-outs: no cell in a macro's halo, the first five shown
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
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

# scan: flip-flops with a scan twin, synchronizers aside, clock gates enabled by scan_en through buffers only,
# 17 chains of ports
# Placement repair buffers scan_en in long chains (94 buffers deep at most in r06), so the walk back allows 1,000.
proc from_port {net port} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set ungated 0
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {![from_port [[$inst findITerm SE] getNet] scan_en] && [incr ungated] <= 5} {
      fail "clock gate [$inst getName] is not enabled by scan_en in test"
    }
  } elseif {[string match DFF* $master] || [string match SDF* $master] || [string match ASYNC* $master]} {
    if {[regexp {^(DFFHQN|SDFH)} $master]} continue
    if {[string match DFFASRHQN* $master] && [regexp {\.(first_stage|second_stage)} [$inst getName]]} continue
    if {[incr unscanned] <= 5} {
      fail "flip-flop [$inst getName] is a $master, which has no scan twin"
    }
  }
}
if {$ungated > 5 || $unscanned > 5} {
  fail "$ungated clock gates without scan_en and $unscanned flip-flops without a scan twin in all"
}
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

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures in $database"
}
puts "check_floorplan: $database meets the floorplan and scan targets"
