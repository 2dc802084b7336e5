source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count 2
file mkdir $build_dir/reports

# Timing of the repaired global route, one corner and one mode a session, as sign-off times them, on the global
# route's estimate. The shift mode leaves scan_en free, as the flow's shift repair does, since OpenSTA passes no
# clock edge through a clock gate whose test enable is held high; sign-off holds it.
set corner $::env(CORNER)
set mode $::env(MODE)
read_kit $corner $flavours $macros
read_db $build_dir/global_route.odb
set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
# The parasitics come before the constraints, as in sign-off: the ports' reference pin (at_mean_arrival) is the
# register clock pin nearest the mean arrival when the SDC is read.
estimate_parasitics -global_routing
set ::clock_tree_built 1
if {$mode eq "shift"} {
  set ::flow_scan_enable_free 1
}
read_constraints [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set report $build_dir/reports/route_global_${mode}_${corner}.txt
puts [format "global route %s %s: setup %.1f ps, %d failures; hold %.1f ps, %d failures" $mode $corner \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] \
  [sta::endpoint_violation_count min]]
tee -file $report [list report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1]
tee -append -file $report [list report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1]
