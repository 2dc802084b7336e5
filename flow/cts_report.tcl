source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads

set fast_corner ff
read_kit [list $slow_corner $fast_corner] $flavours $macros
read_db $build_dir/cts.odb
set block [ord::get_db_block]
source $build_dir/reports/cts_counts.tcl
set cts_seconds [expr {[clock seconds] - $start}]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# reports
estimate_parasitics -placement
tee -file $build_dir/reports/cts_clock.txt {source flow/clock_report.tcl}
tee -file $build_dir/reports/cts_checks.txt [list report_checks -path_delay max -scenes $slow_corner \
  -group_path_count 10 -fields {fanout cap slew} -digits 1]
tee -append -file $build_dir/reports/cts_checks.txt [list report_checks -path_delay min -scenes $fast_corner \
  -group_path_count 10 -digits 1]
set report [open $build_dir/reports/cts_summary.txt w]
puts $report "| figure | value |"
puts $report "|---|---|"
puts $report [format "| setup WNS at %s (ps) | %.1f |" $slow_corner [sta::worst_slack -scene $slow_corner -max]]
puts $report [format "| setup TNS at %s (ps) | %.1f |" $slow_corner [sta::total_negative_slack -scene $slow_corner -max]]
puts $report [format "| worst hold at %s (ps) | %.1f |" $fast_corner [sta::worst_slack -scene $fast_corner -min]]
puts $report [format "| setup failures | %d of %d |" [sta::endpoint_violation_count max] [sta::endpoint_count]]
puts $report [format "| hold failures | %d |" [sta::endpoint_violation_count min]]
puts $report [format "| tree buffers | %d |" [expr {$cells_tree - $cells_placed}]]
puts $report [format "| setup repair cells | %d |" [expr {$cells_setup - $cells_tree}]]
puts $report [format "| hold repair cells, func | %d |" [expr {$cells_hold - $cells_setup}]]
puts $report [format "| cells after the shift repair | %d |" [llength [$block getInsts]]]
puts $report [format "| slew, capacitance violations | %d, %d |" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
puts $report [format "| run time (min) | %d |" [expr {$cts_seconds / 60}]]
close $report
puts [exec cat $build_dir/reports/cts_summary.txt]
