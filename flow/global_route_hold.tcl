source flow/common.tcl
source flow/noc_slice/setup.tcl
source flow/noc_slice/repair_settings.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set start [clock seconds]

# A second hold repair on the global route, with the fast corner alone loaded, as sign-off times hold. With both
# corners loaded, the ports' reference pin (at_mean_arrival) is the one nearest the mean arrival at both corners,
# and at the fast corner alone another pin is chosen: in r17 the first session's hold repair ended at +12.0 ps while
# the fast corner alone read +4.6 ps, on input port paths (s3_wdata[24] into row 3's write skid buffer). Paths
# between registers read the same in both. Setup at the slow corner is not seen here, so flow/global_route_report.tcl
# times both corners afterwards.
set fast_corner ff
read_kit $fast_corner $flavours $macros
read_db $build_dir/global_route_repair.odb
set block [ord::get_db_block]
set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use

# The session routes the repaired netlist globally again (the first session's routes are not kept in the database
# in a form that the incremental router can start from), then times it.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -congestion_report_file $build_dir/reports/route_congestion_hold.rpt
# parasitics ahead of the constraints, as in sign-off, so that the ports' reference pin is the fast corner's
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set cells_before [llength [$block getInsts]]
puts [format "global route hold: func at %s alone, hold %.1f ps, %d failures" $fast_corner [sta::worst_slack -min] \
  [sta::endpoint_violation_count min]]

unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $grt_hold_margin -skip_buffer_removal \
  -max_buffer_percent $grt_hold_buffer_percent -verbose
set_case_analysis 0 [get_ports scan_en]
puts "port buffers: [buffer_bare_ports $port_buffer]"
global_connect

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "global route hold: repaired with %d cells, hold %.1f ps, %d failures" $added [sta::worst_slack -min] \
  [sta::endpoint_violation_count min]]
set file [open $build_dir/reports/route_global_summary.txt a]
puts $file "\nhold repair at $fast_corner alone (flow/global_route_hold.tcl): $added cells, hold [format %.1f [sta::worst_slack -min]] ps"
close $file
write_stage global_route
puts "global route hold [expr {([clock seconds] - $start) / 60}] min"
