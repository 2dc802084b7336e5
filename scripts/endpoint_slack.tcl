source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count 2

# Endpoint slack of one database at one corner in the func mode, one endpoint a line (pin, slack in ps), for
# comparing the global route's estimate with the routed extraction on the same netlist. SLACK_DB names the
# database; SLACK_SPEF the routed extraction, or, left unset, the database's global route is estimated as the
# global route stage does. CORNER ss gives setup slack under 150 ps with scan_en held at 0, as setup repair sees
# it; CORNER ff gives hold slack under 40 ps with scan_en free, as hold repair sees it. SLACK_OUT names the file.
set corner $::env(CORNER)
read_kit $corner $flavours $macros
read_db $::env(SLACK_DB)
set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
if {[info exists ::env(SLACK_SPEF)]} {
  # parasitics ahead of the constraints, as in sign-off (the ports' reference pin is chosen when the SDC is read)
  read_spef $::env(SLACK_SPEF)
  set ::clock_tree_built 1
  read_constraints $sdc_func
  set_propagated_clock [all_clocks]
} else {
  set ::clock_tree_built 1
  read_constraints $sdc_func
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
if {$corner eq $slow_corner} {
  set delay max
  set window 150
} else {
  set delay min
  set window 40
  unset_case_analysis [get_ports scan_en]
}
set rows {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $window -sort_by_slack] {
  lappend rows [format "%s %.2f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
if {![llength $rows]} {
  error "endpoint_slack: no endpoint within $window ps"
}
set file [open $::env(SLACK_OUT) w]
puts $file [join $rows \n]
close $file
puts [format "endpoint_slack %s %s: %d endpoints within %d ps, worst %.2f ps" $::env(SLACK_DB) $corner \
  [llength $rows] $window [lindex $rows 0 1]]
