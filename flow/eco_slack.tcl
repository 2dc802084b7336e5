source flow/common.tcl
source flow/noc_slice/setup.tcl
source flow/noc_slice/eco_settings.tcl
set_thread_count $threads
file mkdir $build_dir/reports

# Endpoint slack of the setup session's database on the router's extraction, one corner and one mode a session, as
# sign-off times them: hold slack at the fast corner under eco_hold_window, setup slack at the slow one under
# eco_setup_window (ps, flow/noc_slice/eco_settings.tcl). An endpoint left out has at least that much. The hold
# ECO (flow/eco.tcl) reads the files.
set corner $::env(CORNER)
set mode $::env(MODE)
read_kit $corner $flavours $macros
read_db $build_dir/eco_setup.odb
# The parasitics come before the constraints, as in sign-off: the ports' reference pin (at_mean_arrival) is the
# register clock pin nearest the mean arrival when the SDC is read, and without parasitics another pin is chosen.
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set_propagated_clock [all_clocks]

if {$corner eq $slow_corner} {
  set delay max
  set window $eco_setup_window
} else {
  set delay min
  set window $eco_hold_window
}
# The path ends are read out before any other timing query, which would free them.
set rows {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $window -sort_by_slack] {
  lappend rows [format "%s %.2f" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
set file [open $build_dir/eco_slack_${mode}_${corner}.txt w]
puts $file [join $rows \n]
close $file
puts [format "eco slack %s %s: %d endpoints within %s ps of failing %s, worst %.1f ps" $mode $corner [llength $rows] \
  $window [expr {$delay eq "max" ? "setup" : "hold"}] [sta::worst_slack -$delay]]
