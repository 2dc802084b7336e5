source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set start [clock seconds]

# The slow corner alone, as sign-off times it. With the fast corner loaded as well, the ports' reference pin moves
# and m0_rvalid's paths read 12 ps better than sign-off's (r12).
read_kit $slow_corner $flavours $macros
read_db $build_dir/route.odb
set_kit_rc
# The parasitics come before the constraints, as in sign-off: the ports' reference pin (at_mean_arrival) is the
# register clock pin nearest the mean arrival when the SDC is read, and without parasitics another pin is chosen.
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]

proc report_setup {label} {
  global slow_corner
  puts [format "%s: setup %.1f ps at %s, %d failures" $label [sta::worst_slack -max] $slow_corner \
    [sta::endpoint_violation_count max]]
}
report_setup "routed"

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# flavour swaps
# The kit's R and L cells differ in their implant obstructions alone, so a swap moves no pin and keeps the wires.
# Each round takes every R cell on the paths within 10 ps of failing to its L twin, until a round finds none.
set margin 10
for {set round 1} {$round <= 10} {incr round} {
  set swaps 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {![regexp {^(.*)_R$} [get_property $inst ref_name] -> base]} {
        continue
      }
      set twin [lindex [get_lib_cells */${base}_L] 0]
      if {$twin ne ""} {
        replace_cell $inst $twin
        incr swaps
      }
    }
  }
  puts "eco: round $round swapped $swaps cells"
  report_setup "eco round $round"
  if {$swaps == 0} {
    break
  }
}

# slew swaps
# A driver whose net is over the slew limit less 5% goes from R to its L twin, which moves no pin either. Sign-off
# judges slew at SS on its own extraction, and r18's routed layout read 6 pins over 320 ps on two nets driven by
# SDFHx1 flops whose QN reaches a load 54 and 68 um away; the L twin took the worse from 360.4 to 294.8 ps. The limit
# is tightened in this session only, so that report_check_types lists the pins within the margin. Clock nets are
# left to the tree and only reported.
set slew_margin_percent 5
set slew_limit [expr {320.0 * (100 - $slew_margin_percent) / 100.0}]
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins $pin $slew
    }
  }
  return $pins
}
proc report_slew {label} {
  set pins [slew_violators]
  set worst 0.0
  foreach {name slew} $pins {
    if {$slew > $worst} {
      set worst $slew
    }
  }
  puts [format "%s: %d pins over the limit, worst %.1f ps" $label [expr {[llength $pins] / 2}] $worst]
}
report_slew "slew before swaps, limit 320 ps"
set_max_transition $slew_limit [current_design]
set slew_swaps 0
set slew_left {}
for {set round 1} {$round <= 3} {incr round} {
  set swaps 0
  set drivers {}
  # a port (scan_out) is listed by its name, a pin by instance and pin
  foreach {name slew} [slew_violators] {
    set object [get_pins -quiet $name]
    if {$object ne ""} {
      set net [get_nets -of_objects $object]
    } else {
      set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    }
    set net_drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$net_drivers eq ""} {
      lappend slew_left "$name (no cell drives its net)"
    }
    foreach driver $net_drivers {
      dict set drivers [get_full_name $driver] $name
    }
  }
  dict for {driver name} $drivers {
    set db_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $driver]]]]
    set inst [[get_pins $driver] instance]
    set ref [get_property $inst ref_name]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
      lappend slew_left "$driver ($ref, clock net)"
    } elseif {[regexp {^(.*)_R$} $ref -> base] && [set twin [lindex [get_lib_cells */${base}_L] 0]] ne ""} {
      replace_cell $inst $twin
      puts "eco: slew round $round: $driver $ref to ${base}_L for $name"
      incr swaps
    } else {
      lappend slew_left "$driver ($ref)"
    }
  }
  incr slew_swaps $swaps
  if {$swaps == 0} {
    break
  }
}
report_slew [format "slew after %d swaps, limit %.0f ps" $slew_swaps $slew_limit]
foreach left [lsort -unique $slew_left] {
  puts "eco: slew driver within the margin and not swapped: $left"
}
set_max_transition 320 [current_design]
report_slew "slew after swaps, limit 320 ps"
report_setup "after slew swaps"

# cells that moved or changed their footprint, for the hold session's rerouting
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $cells_before $name] master x y orient
  set now [[$inst getMaster] getName]
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]] ||
      [regsub {_[RL]$} $now {}] ne [regsub {_[RL]$} $master {}]} {
    lappend changed $name
  } elseif {$now ne $master} {
    incr swapped
  }
}
set file [open $build_dir/eco_setup_changed.txt w]
puts $file [join $changed \n]
close $file
puts "eco: $swapped cells swapped to another flavour, [llength $changed] moved or resized"
# The routed ECO keeps every wire: a cell that moved or changed its footprint is an error of this script.
if {[llength $changed]} {
  error "eco: [llength $changed] cells moved or changed their footprint, which the routed wires don't allow"
}
write_stage eco_setup
tee -file $build_dir/reports/eco_setup_timing.txt [list report_checks -path_delay max -group_path_count 10 \
  -fields {fanout cap slew} -digits 1]
puts "eco setup [expr {([clock seconds] - $start) / 60}] min"
