source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set start [clock seconds]

read_kit $slow_corner $flavours $macros
read_db $build_dir/global_route.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# detailed route
# The maze log is left off. The first run, with it on, grew by 13 GB for every tenth of its first pass and was
# stopped short of the machine's memory. The router's first three passes each reroute every net, about 100 minutes
# apiece on 8 threads here, so ROUTE_PASSES can stop it early and leave the violations of the last pass.
set passes 64
if {[info exists ::env(ROUTE_PASSES)]} {
  set passes $::env(ROUTE_PASSES)
}
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $passes -verbose 1
write_stage route
set route_seconds [expr {[clock seconds] - $start}]

# violations left by the router, by type
set violations {}
set drc [open $build_dir/reports/route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
    dict incr violations $type
  }
}
close $drc
set report [open $build_dir/reports/route_violations.txt w]
puts $report "| violation | count |"
puts $report "|---|---|"
dict for {type count} $violations {
  puts $report "| $type | $count |"
}
puts $report "| all | [tcl::mathop::+ 0 {*}[dict values $violations]] |"
close $report
puts [exec cat $build_dir/reports/route_violations.txt]
puts "detailed routing [expr {$route_seconds / 60}] min"
