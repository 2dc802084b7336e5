source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads

read_kit $slow_corner $flavours $macros
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]

# clock gates take their test enable from scan_en
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate} {
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
  }
}

# The shift mode's constraints are checked here, the functional ones at placement.
set flow_scan_enable_free 1
read_constraints $sdc_shift
check_constraints

# outline on the site and pin-track grid
set site_width 0.054
set row_height 0.27
set width [expr {round($core_width / $site_width) * $site_width}]
set height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl
set band [expr {$height / $rows}]

# Places the named ports evenly from one end of a stretch of edge to the other, alternating between two layers,
# each pin centred on a track of its layer.
proc place_pin_row {names side from to layers} {
  global die_width die_height pin_depth
  set tech [ord::get_db_tech]
  set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    set along [expr {$from + $index * $step}]
    if {$side in {west east}} {
      lassign [$grid getGridPatternY 0] offset count pitch
    } else {
      lassign [$grid getGridPatternX 0] offset count pitch
    }
    set offset [expr {$offset / $dbu}]
    set pitch [expr {$pitch / $dbu}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [expr {[[$tech findLayer $layer] getWidth] / $dbu}]
    switch $side {
      west {
        set location [list [expr {$pin_depth / 2}] $along]
        set size [list $pin_depth $width]
      }
      east {
        set location [list [expr {$die_width - $pin_depth / 2}] $along]
        set size [list $pin_depth $width]
      }
      north {
        set location [list $along [expr {$die_height - $pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

# Each AXI port is placed channel by channel in a fixed order, so the pins stay where they are when the logic
# behind them changes.
proc axi_pin_names {prefix} {
  set names {}
  foreach channel {aw w b ar r} {
    lappend names {*}[port_names ${prefix}_${channel}*]
  }
  return $names
}

# west pins, port rows north to south
set edge_gap 1.0
set top [expr {$core_margin + $height}]
foreach port $west_ports {
  set row [lsearch $west_ports $port]
  set north [expr {$top - $row * $band - $edge_gap}]
  set south [expr {$top - ($row + 1) * $band + $edge_gap}]
  place_pin_row [axi_pin_names $port] west $north $south $side_pin_layers
}

# east pins, m0 above m1 in the middle half
foreach port $east_ports {
  set row [expr {[lsearch $east_ports $port] + 1}]
  set north [expr {$top - $row * $band - $edge_gap}]
  set south [expr {$top - ($row + 1) * $band + $edge_gap}]
  place_pin_row [axi_pin_names $port] east $north $south $side_pin_layers
}

# north pins
foreach group $north_groups {
  lassign $group patterns from to
  set west [expr {$core_margin + $from * $width}]
  set east [expr {$core_margin + $to * $width}]
  place_pin_row [port_names $patterns] north $west $east $north_pin_layers
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# SRAMs by unit, each centred in its row's band, with the origin on the site grid and on the M4 track pitch
set macro_grid 2.16
set placed {}
foreach group $macro_groups {
  lassign $group pattern first_row columns
  set units {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
      dict lappend units $index [$inst getName]
    }
  }
  dict for {index names} $units {
    if {[llength $names] != [llength $columns]} {
      error "unit $index of $pattern has [llength $names] macros, the plan has [llength $columns]"
    }
    set row [expr {$first_row + $index}]
    foreach name [lsort $names] column $columns {
      lassign $column fraction offset orientation
      set master [[$block findInst $name] getMaster]
      set macro_height [expr {[$master getHeight] / 1000.0}]
      set y [expr {$top - ($row + 1) * $band + ($band - $macro_height) / 2}]
      set y [expr {round($y / $macro_grid) * $macro_grid}]
      set sites [expr {round($fraction * $width / $site_width) + round($offset / $site_width)}]
      set x [expr {$core_margin + $sites * $site_width}]
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
      lappend placed $name
    }
  }
}

# every macro placed once, inside the core, with channels between them
set channel [expr {round($min_channel * [$block getDefUnits])}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getName] ni $placed} {
    error "macro [$inst getName] matches no macro group"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 + $channel && [$box xMax] > $x0 - $channel &&
        [$box yMin] < $y1 + $channel && [$box yMax] > $y0 - $channel} {
      error "macros [$inst getName] and $name are less than $min_channel um apart"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}

# rows, keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Narrow channels between macros get a soft blockage that reaches past both ends, so the global placer leaves
# their mouths open for routing and the taps and buffers that the channel needs.
set dbu [expr {double([$block getDefUnits])}]
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    set bottom [expr {max($ay0, $by0) / $dbu}]
    set top_edge [expr {min($ay1, $by1) / $dbu}]
    set left [expr {max($ax0, $bx0) / $dbu}]
    set right [expr {min($ax1, $bx1) / $dbu}]
    set gap_x [expr {($bx0 - $ax1) / $dbu}]
    set gap_y [expr {($by0 - $ay1) / $dbu}]
    if {$gap_x > 0 && $gap_x <= $channel_limit && $top_edge > $bottom} {
      create_blockage -soft -region [list [expr {$ax1 / $dbu}] [expr {$bottom - $channel_mouth}] \
        [expr {$bx0 / $dbu}] [expr {$top_edge + $channel_mouth}]]
    }
    if {$gap_y > 0 && $gap_y <= $channel_limit && $right > $left} {
      create_blockage -soft -region [list [expr {$left - $channel_mouth}] [expr {$ay1 / $dbu}] \
        [expr {$right + $channel_mouth}] [expr {$by0 / $dbu}]]
    }
  }
}

write_stage floorplan
