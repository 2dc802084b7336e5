source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set start [clock seconds]

set fast_corner ff
read_kit [list $slow_corner $fast_corner] $flavours $macros
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_kit_rc
set_dont_use $dont_use
set block [ord::get_db_block]

proc report_slack {label} {
  global slow_corner fast_corner
  puts [format "%s: setup %.1f ps at %s, hold %.1f ps at %s, %d setup and %d hold failures" $label \
    [sta::worst_slack -scene $slow_corner -max] $slow_corner [sta::worst_slack -scene $fast_corner -min] \
    $fast_corner [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# routed parasitics, one set of rules for both corners
read_spef -corner $slow_corner $build_dir/route.spef
read_spef -corner $fast_corner $build_dir/route.spef
report_slack "routed"
tee -file $build_dir/reports/route_timing.txt [list report_checks -path_delay max -scenes $slow_corner \
  -group_path_count 10 -fields {fanout cap slew} -digits 1]
tee -append -file $build_dir/reports/route_timing.txt [list report_checks -path_delay min -scenes $fast_corner \
  -group_path_count 10 -digits 1]

# cells and connections before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ECO_MOVES=vt_swap repairs setup by threshold flavour only. The kit's R and L cells differ in their implant
# obstructions alone (the LEFs differ in no other line), so a swap moves no pin and the routed wires stay as they
# are: no legalization and no routing follow, and any other change stops the stage.
# The swaps are made here rather than by repair_timing, whose swaps crashed on r10's routed database in the global
# router's callback (signal 11 in addDirtyNet). Those sessions ran on jemalloc, which the stage no longer uses, and
# repair_timing has not been tried since. Each round takes every R cell on the paths within 5 ps of failing to its
# L twin, until a round finds none.
if {[info exists ::env(ECO_MOVES)]} {
  for {set round 1} {$round <= 10} {incr round} {
    set swaps 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                        -slack_max 5 -scenes $slow_corner] {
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
    report_slack "eco round $round"
    if {$swaps == 0} {
      break
    }
  }
  set swapped 0
  set count 0
  foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      error "eco: $name is new, and a flavour swap adds no cell"
    }
    lassign [dict get $cells_before $name] master x y orient
    set now [[$inst getMaster] getName]
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      error "eco: $name moved"
    }
    if {$now ne $master} {
      if {[regsub {_[RL]$} $now {}] ne [regsub {_[RL]$} $master {}]} {
        error "eco: $name went from $master to $now, which is more than a flavour swap"
      }
      incr swapped
    }
  }
  if {$count != [dict size $cells_before]} {
    error "eco: [expr {[dict size $cells_before] - $count}] cells removed"
  }
  puts "eco: $swapped cells swapped to another flavour, no wire changed"
  write_stage eco
  file copy -force $build_dir/route.spef $build_dir/eco.spef
  report_slack "eco"
  tee -file $build_dir/reports/eco_timing.txt [list report_checks -path_delay max -scenes $slow_corner \
    -group_path_count 10 -fields {fanout cap slew} -digits 1]
  tee -append -file $build_dir/reports/eco_timing.txt [list report_checks -path_delay min -scenes $fast_corner \
    -group_path_count 10 -digits 1]
  puts "eco [expr {([clock seconds] - $start) / 60}] min"
  exit
}

# repair on the routed parasitics
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -verbose

# Repair skips a net under case analysis, so scan_en is freed for hold repair and the shift paths get it too.
# At global route one shift path took a buffer a pass without gain until stopped, so the buffers are capped.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
set_case_analysis 0 [get_ports scan_en]

# legal places for the new and resized cells only
# The cells that the repair left alone are locked, so that the placer moves nothing under the routed wires.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed $name 1
  }
}

# The wires of every net whose pins changed, or whose cells were resized or moved, are taken up and routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed] cells new or changed, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 24 -verbose 1
write_stage eco
set eco_seconds [expr {[clock seconds] - $start}]

# timing of the repaired layout, on fresh parasitics
# The extractor drops the router's patches, so this comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef -corner $slow_corner $build_dir/eco.spef
read_spef -corner $fast_corner $build_dir/eco.spef
report_slack "eco"
tee -file $build_dir/reports/eco_timing.txt [list report_checks -path_delay max -scenes $slow_corner \
  -group_path_count 10 -fields {fanout cap slew} -digits 1]
tee -append -file $build_dir/reports/eco_timing.txt [list report_checks -path_delay min -scenes $fast_corner \
  -group_path_count 10 -digits 1]
puts "eco [expr {$eco_seconds / 60}] min"
