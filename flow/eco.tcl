source flow/common.tcl
source flow/noc_slice/setup.tcl
source flow/noc_slice/eco_settings.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set start [clock seconds]

# Hold ECO on the routed database, first session: delay buffers at the named endpoints, legal places for them
# with every other cell locked, and the wires of the changed nets taken up. flow/eco_route.tcl routes them.
#
# r13's ECO ran repair_timing -hold with both corners loaded and rerouted 3,015 nets; the router's first passes
# then went over the die for about an hour each. Here the endpoints come from flow/eco_slack.tcl, one corner and
# mode a session as sign-off times them, and each gets buffers at its own pin (insert_buffer -load_pins), so that
# only its net and the new ones need wires.
set fast_corner ff
read_kit $fast_corner $flavours $macros
read_db $build_dir/eco_setup.odb
set_kit_rc
# The parasitics come before the constraints, as in sign-off: the ports' reference pin (at_mean_arrival) is the
# register clock pin nearest the mean arrival when the SDC is read, and without parasitics another pin is chosen.
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc read_slack {file} {
  set slack [dict create]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> pin value]} {
      error "eco: unreadable line in $file: $line"
    }
    dict set slack $pin $value
  }
  close $channel
  return $slack
}
# the worst of both modes, and the window where a mode does not list the pin
proc worst_of {slacks pin window} {
  set worst $window
  foreach slack $slacks {
    if {[dict exists $slack $pin] && [dict get $slack $pin] < $worst} {
      set worst [dict get $slack $pin]
    }
  }
  return $worst
}
set hold_files {}
set setup_files {}
foreach mode {func shift} {
  lappend hold_files [read_slack $build_dir/eco_slack_${mode}_${fast_corner}.txt]
  lappend setup_files [read_slack $build_dir/eco_slack_${mode}_${slow_corner}.txt]
}
set candidates {}
foreach slack $hold_files {
  foreach pin [dict keys $slack] {
    if {[worst_of $hold_files $pin $eco_hold_window] < $eco_hold_target} {
      dict set candidates $pin [worst_of $hold_files $pin $eco_hold_window]
    }
  }
}
set candidates [lsort -stride 2 -index 1 -real $candidates]
puts "eco: [expr {[llength $candidates] / 2}] endpoints under $eco_hold_target ps of hold at $fast_corner in func or shift"

set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# The buffers' delay at the slow corner is taken as eco_buffer_ss_delay each; the setup slack there must keep
# eco_setup_guard after them.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
global_route -start_incremental
set added 0
set report {}
set skipped 0
foreach {name hold} $candidates {
  set setup [worst_of $setup_files $name $eco_setup_window]
  set allowed [expr {min($eco_hold_buffers_per_pin, int(floor(($setup - $eco_setup_guard) / $eco_buffer_ss_delay)))}]
  if {$allowed < 1 || $added >= $eco_hold_buffer_cap} {
    lappend report [format "%-80s %7.1f %7.1f %2d  skipped: %s" $name $hold $setup 0 \
      [expr {$allowed < 1 ? "setup slack at $slow_corner" : "buffer cap"}]]
    incr skipped
    continue
  }
  if {[string first / $name] < 0} {
    lappend report [format "%-80s %7.1f %7.1f %2d  skipped: a port" $name $hold $setup 0]
    incr skipped
    continue
  }
  set pin [get_pins $name]
  set func_before [get_property $pin slack_min]
  set estimate $hold
  set count 0
  while {$estimate < $eco_hold_target && $count < $allowed && $added < $eco_hold_buffer_cap} {
    # the buffer stands at the pin, and legalization moves it into a row beside it
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [get_nets -of_objects $pin]
    set now [get_property $pin slack_min]
    insert_buffer -buffer_cell $eco_hold_buffer -net $net -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_${added}_ -net_name eco_hold_net_${added}_
    set estimate [expr {$estimate + [get_property $pin slack_min] - $now}]
    incr count
    incr added
  }
  lappend report [format "%-80s %7.1f %7.1f %2d  %+.1f ps in func at %s" $name $hold $setup $count \
    [expr {[get_property $pin slack_min] - $func_before}] $fast_corner]
}
set file [open $build_dir/reports/eco_hold_pins.txt w]
puts $file "# endpoint, worst hold slack at $fast_corner in func or shift (ps), worst setup slack at $slow_corner\
  (ps, $eco_setup_window where unlisted), buffers, their gain"
puts $file [join $report \n]
close $file
puts "eco: $added buffers at [expr {[llength $candidates] / 2 - $skipped}] endpoints, $skipped endpoints skipped\
  ($build_dir/reports/eco_hold_pins.txt)"
puts [format "eco: hold %.1f ps at %s in func, %d failures, on the routed wires and the new nets' pins alone" \
  [sta::worst_slack -min] $fast_corner [sta::endpoint_violation_count min]]

# legal places for the new buffers, every other cell locked
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    lappend new_insts $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires to take up: the nets of the new buffers and of the cells that the setup session resized or moved. A new
# net has none yet.
set changed [dict create]
foreach inst $new_insts {
  dict set changed [$inst getName] 1
}
set file [open $build_dir/eco_setup_changed.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $file
proc take_up_nets {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set taken 0
foreach name [dict keys $changed] {
  incr taken [take_up_nets [$block findInst $name]]
}
# Only the changed nets lose their wires. r15's ECO also took up the wires of every cell within 2 um of a changed
# one (1,828 nets beside 81 of their own, against DRT-1231 on a pin left on an old access point); its router then
# left 7,857 violations after its first pass and 3,441 after its second. flow/eco_route.tcl takes up a cell's
# neighbours only where the router reports a pin without access.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: [llength $new_insts] new cells, [expr {[dict size $changed] - [llength $new_insts]}] resized or moved by\
  the setup session; wires of $taken of their nets taken up; $unrouted nets to route"
global_route -end_incremental
write_stage eco_placed
puts "eco placement [expr {([clock seconds] - $start) / 60}] min"
