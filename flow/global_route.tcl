source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set start [clock seconds]

set fast_corner ff
read_kit [list $slow_corner $fast_corner] $flavours $macros
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use

# global route
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
tee -file $build_dir/reports/route_global.txt \
  [list global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose]

estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps at %s, hold %.1f ps at %s, %d setup and %d hold failures" \
  [sta::worst_slack -scene $slow_corner -max] $slow_corner [sta::worst_slack -scene $fast_corner -min] $fast_corner \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# No repair here. Hold repair on the routed estimate stalled on a shift path 4 ps short, adding a buffer a pass
# without gain until it was stopped, and setup repair ran for most of an hour. Both are left to the routed ECO.
tee -file $build_dir/reports/route_global_timing.txt [list report_checks -path_delay max -scenes $slow_corner \
  -group_path_count 5 -digits 1]
tee -append -file $build_dir/reports/route_global_timing.txt [list report_checks -path_delay min \
  -scenes $fast_corner -group_path_count 5 -digits 1]
write_stage global_route
puts "global route [expr {([clock seconds] - $start) / 60}] min"

