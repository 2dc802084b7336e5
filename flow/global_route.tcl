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
pin_access
tee -file $build_dir/reports/route_global.txt \
  [list global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose]

# Hold is repaired on the routed estimate where it fails, with scan_en free as at the tree and the same margin.
# Setup is not repaired here: on this design a pass at this stage ran for most of an hour.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -scene $slow_corner -max]
set hold_slack [sta::worst_slack -scene $fast_corner -min]
puts [format "global route: setup %.1f ps at %s, hold %.1f ps at %s" $setup_slack $slow_corner $hold_slack \
  $fast_corner]
if {$hold_slack < 0} {
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -verbose
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
}
tee -file $build_dir/reports/route_global_timing.txt [list report_checks -path_delay max -scenes $slow_corner \
  -group_path_count 5 -digits 1]
tee -append -file $build_dir/reports/route_global_timing.txt [list report_checks -path_delay min \
  -scenes $fast_corner -group_path_count 5 -digits 1]
write_stage global_route
puts "global route [expr {([clock seconds] - $start) / 60}] min"

