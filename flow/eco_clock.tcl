source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set start [clock seconds]

# Hold at the fast corner by flavour swaps in the clock tree, on the routed database after the setup swaps
# (flow/eco_setup.tcl). A register-to-register path that is short of hold has a launch clock that comes early
# against its capture clock. Each clock cell on the launch clock's path below the point it shares with the capture
# clock can be taken from L to its R twin, which delays the launch, and each on the capture clock's own branch from
# R to L, which hastens the capture. The twins differ in their implant obstructions alone, so no pin moves and no
# wire changes, as in the setup swaps.
#
# Two sessions, one corner each, as sign-off times them:
#   ECO_CLOCK_CORNER=ss  setup slack of every register and macro, through its outputs (paths it launches) and its
#                        data inputs (paths it captures), written to reports/eco_clock_setup.txt
#   ECO_CLOCK_CORNER=ff  the swaps. A swap is tried on the endpoints within $margin of failing hold in func, worst
#                        first, nearest the register first, and kept only where it lowers the sum of their shortfalls
#                        against the margin (the swapped cell's other sinks count, as they are timed in the same
#                        session). A cell is a candidate only where every register and macro below it has
#                        $setup_guard of setup slack at the slow corner on the side that the swap makes later: its
#                        launched paths for a launch-side cell, its captured paths for a capture-side one.
# Every corner and mode is timed afterwards in sessions of their own (flow/eco_report.tcl).
#
# The margin is 3 ps: sign-off's hold at FF on the base's routed database (r18c) equalled the flow's (+3.5 ps), and
# a margin under that leaves the base, which meets it, unchanged. The guard of 30 ps is three times the largest
# change of a clock cell's delay at SS that these swaps made (10.0 ps, a BUFx12f from L to R, in f04).
set margin 3.0
set setup_guard 30.0
set corner $::env(ECO_CLOCK_CORNER)
set slack_file $build_dir/reports/eco_clock_setup.txt
set swap_file $build_dir/reports/eco_clock_swaps.txt

read_kit $corner $flavours $macros
read_db $build_dir/eco_setup.odb
set_kit_rc
# the parasitics come before the constraints, as in sign-off (see flow/eco_setup.tcl)
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# registers and macros: every cell with a clock pin that a register clock check uses
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
# keyed by the timer's names; the database escapes brackets, so the tree walk below maps its names back
set sink_cells [dict create]
set sink_names [dict create]
foreach pin [dict keys $clock_pins] {
  set cell [[get_pins $pin] instance]
  dict set sink_cells [get_full_name $cell] 1
  dict set sink_names [[sta::sta_to_db_inst $cell] getName] [get_full_name $cell]
}

if {$corner eq "ss"} {
  set file [open $slack_file w]
  puts $file "# cell launch_slack_ps capture_slack_ps at ss in func (written by flow/eco_clock.tcl); x: no path"
  foreach name [lsort [dict keys $sink_cells]] {
    set launch x
    set capture x
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        if {$launch eq "x" || $slack < $launch} { set launch $slack }
      } elseif {[get_property $pin direction] eq "input"} {
        if {$capture eq "x" || $slack < $capture} { set capture $slack }
      }
    }
    puts $file [format "%s %s %s" $name $launch $capture]
  }
  close $file
  puts [format "eco clock: setup slack of %d registers and macros at ss written to %s" [dict size $sink_cells] \
    $slack_file]
  exit
}

# the slow corner's slack of each sink, from the session above
set launch_slack [dict create]
set capture_slack [dict create]
set channel [open $slack_file]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 3} {
    error "eco clock: unparsed line in $slack_file: $line"
  }
  lassign $line name launch capture
  dict set launch_slack $name $launch
  dict set capture_slack $name $capture
}
close $channel
if {[dict size $launch_slack] != [dict size $sink_cells]} {
  error "eco clock: $slack_file has [dict size $launch_slack] cells, this session [dict size $sink_cells]"
}

# the registers and macros below a clock cell, through the tree's buffers, inverters and gates
proc sinks_below {inst_name} {
  global sink_names
  set found {}
  set todo [list [sta::sta_to_db_inst [get_cells $inst_name]]]
  while {[llength $todo] > 0} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set other [$load getInst]
        if {[dict exists $sink_names [$other getName]]} {
          lappend found [dict get $sink_names [$other getName]]
        } else {
          lappend todo $other
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc slack_ps {path_end} {
  return [expr {[$path_end slack] * 1e12}]
}

proc short_paths {} {
  global margin
  return [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
}

# the sum of the endpoints' shortfalls against the margin
proc shortfall {} {
  global margin
  set sum 0.0
  foreach path_end [short_paths] {
    set sum [expr {$sum + $margin - [slack_ps $path_end]}]
  }
  return $sum
}

proc twin {inst_name flavour} {
  set ref [get_property [get_cells $inst_name] ref_name]
  if {![regexp {^(.*)_(R|L)$} $ref -> base from] || $from eq $flavour} {
    return ""
  }
  set cells [get_lib_cells */${base}_$flavour]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}

# clock cells of a clock path's pins (clock source last), below its register's clock pin
proc clock_cells {pins} {
  global clock_pins
  set cells {}
  set seen_register 0
  foreach pin $pins {
    if {!$seen_register} {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        set seen_register 1
      }
      continue
    }
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

proc report_hold {label} {
  global corner
  puts [format "%s: hold %.1f ps at %s in func, %d failures, %d endpoints under the margin" $label \
    [sta::worst_slack -min] $corner [sta::endpoint_violation_count min] [llength [short_paths]]]
}

report_hold "eco clock: before"
set swaps {}
set tried [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set kept 0
  # path objects do not outlive a timing update, so each endpoint's path is found again before its swaps
  set end_pins {}
  foreach path_end [short_paths] {
    lappend end_pins [get_full_name [$path_end pin]]
  }
  foreach end_pin $end_pins {
    set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $end_pin] -group_path_count 1] 0]
    if {$path_end eq "" || [slack_ps $path_end] >= $margin} {
      continue
    }
    set launch [clock_cells [[$path_end path] pins]]
    set target [$path_end target_clk_path]
    if {[llength $launch] == 0 || $target eq "NULL"} {
      continue
    }
    set capture [clock_cells [$target pins]]
    # nearest the registers first, alternating between the two sides
    set candidates {}
    set launch_only {}
    foreach name $launch {
      if {[lsearch -exact $capture $name] < 0} { lappend launch_only $name }
    }
    set capture_only {}
    foreach name $capture {
      if {[lsearch -exact $launch $name] < 0} { lappend capture_only $name }
    }
    for {set index 0} {$index < max([llength $launch_only], [llength $capture_only])} {incr index} {
      if {$index < [llength $launch_only]} { lappend candidates [list [lindex $launch_only $index] R launch] }
      if {$index < [llength $capture_only]} { lappend candidates [list [lindex $capture_only $index] L capture] }
    }
    foreach candidate $candidates {
      lassign $candidate name flavour side
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set new [twin $name $flavour]
      if {$new eq ""} {
        continue
      }
      # the slow corner's guard on every register and macro below the cell
      set sinks [sinks_below $name]
      set guarded 1
      foreach sink $sinks {
        set slack [dict get [expr {$side eq "launch" ? $launch_slack : $capture_slack}] $sink]
        if {$slack ne "x" && $slack < $setup_guard} {
          set guarded 0
          break
        }
      }
      if {!$guarded} {
        continue
      }
      set cell [get_cells $name]
      set old [get_property $cell ref_name]
      set before [shortfall]
      replace_cell $cell $new
      set after [shortfall]
      if {$after < $before - 0.05} {
        lappend swaps [list $name $old [get_name $new] $side [llength $sinks] $end_pin \
          [format %.2f $before] [format %.2f $after]]
        incr kept
        puts [format "eco clock: %s %s -> %s (%s side, %d sinks) for %s: shortfall %.2f -> %.2f ps" $name $old \
          [get_name $new] $side [llength $sinks] $end_pin $before $after]
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$old] 0]
    }
  }
  report_hold "eco clock: round $round, $kept swaps"
  if {$kept == 0 || [llength [short_paths]] == 0} {
    break
  }
}

set file [open $swap_file w]
puts $file "# cell from to side sinks endpoint shortfall_before_ps shortfall_after_ps (written by flow/eco_clock.tcl)"
foreach swap $swaps {
  puts $file [join $swap " "]
}
close $file
report_hold "eco clock: after [llength $swaps] swaps"
write_stage eco_clock
puts "eco clock: [llength $swaps] clock cells swapped, [expr {[clock seconds] - $start}] s"
