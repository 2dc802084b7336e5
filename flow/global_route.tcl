source flow/common.tcl
source flow/noc_slice/setup.tcl
source flow/noc_slice/repair_settings.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set start [clock seconds]

set fast_corner ff
read_kit [list $slow_corner $fast_corner] $flavours $macros
read_db $build_dir/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use

# One line of worst slack: setup at the slow corner and hold at the fast one, in the loaded mode.
proc slack_line {label} {
  global slow_corner fast_corner
  return [format "| %s | %.1f | %d | %.1f | %d |" $label [sta::worst_slack -scene $slow_corner -max] \
    [sta::endpoint_violation_count max] [sta::worst_slack -scene $fast_corner -min] \
    [sta::endpoint_violation_count min]]
}

# global route
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
tee -file $build_dir/reports/route_global.txt \
  [list global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose]
estimate_parasitics -global_routing
set summary [list "| step, mode | setup at $slow_corner (ps) | setup failures | hold at $fast_corner (ps) | hold failures |" \
  "|---|---|---|---|---|"]
lappend summary [slack_line "global route, func"]
puts [lindex $summary end]
set cells_routed [llength [$block getInsts]]

# Repair on the global route's parasitics, before the detailed router, with the margins of
# flow/noc_slice/repair_settings.tcl. Slew and capacitance first: r17 met them on the placement estimate with a
# 20% margin and still had 6 pins over the 320 ps limit at SS once routed, worst 351.7 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
set cells_electrical [llength [$block getInsts]]
lappend summary [slack_line "slew repair, func"]
puts [lindex $summary end]

# Setup at the slow corner with scan_en held. Buffer removal is left out, so that the port buffers stay.
repair_timing -setup -setup_margin $grt_setup_margin -skip_buffer_removal \
  -max_buffer_percent $grt_setup_buffer_percent -max_repairs_per_pass $grt_max_repairs_per_pass -verbose
set cells_setup [llength [$block getInsts]]
lappend summary [slack_line "setup repair, func"]
puts [lindex $summary end]

# Hold in the func mode with scan_en free, so that the scan paths get it too, as at the tree stage.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $grt_hold_margin -skip_buffer_removal \
  -max_buffer_percent $grt_hold_buffer_percent -verbose
set_case_analysis 0 [get_ports scan_en]
set cells_hold [llength [$block getInsts]]
lappend summary [slack_line "hold repair, func"]
puts [lindex $summary end]

# hold buffers on long nets can break the slew limit again
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
set cells_second_electrical [llength [$block getInsts]]

# The shift mode is not repaired here: its constraints can't be loaded after the func ones in one session
# (OpenSTA keeps the ports' input delays with a reference pin). Its hold was repaired at the tree stage
# (flow/cts_shift.tcl), and flow/global_route_report.tcl times it on the repaired global route.

# ports that the repairs left meeting logic directly get their buffer back
puts "port buffers: [buffer_bare_ports $port_buffer]"
global_connect

# legal places for the new and resized cells, and global routes for the nets that they changed
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt

# timing of the repaired global route in the func mode; flow/global_route_report.tcl gives both modes, one corner
# a session
estimate_parasitics -global_routing
lappend summary [slack_line "repaired, func"]
set end_cells [llength [$block getInsts]]
lappend summary "" "| cells | count |" "|---|---|" \
  "| before repair | $cells_routed |" \
  "| slew repair | [expr {$cells_electrical - $cells_routed}] |" \
  "| setup repair, func | [expr {$cells_setup - $cells_electrical}] |" \
  "| hold repair, func | [expr {$cells_hold - $cells_setup}] |" \
  "| second slew repair | [expr {$cells_second_electrical - $cells_hold}] |" \
  "| after repair | $end_cells |" \
  "" "margins: setup $grt_setup_margin ps, hold $grt_hold_margin ps, slew $grt_slew_margin%, capacitance $grt_cap_margin%"
set file [open $build_dir/reports/route_global_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

tee -file $build_dir/reports/route_global_timing.txt [list report_checks -path_delay max -scenes $slow_corner \
  -group_path_count 5 -digits 1]
tee -append -file $build_dir/reports/route_global_timing.txt [list report_checks -path_delay min \
  -scenes $fast_corner -group_path_count 5 -digits 1]
write_stage global_route_repair
puts "global route [expr {([clock seconds] - $start) / 60}] min"
