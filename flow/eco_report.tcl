source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports

# one corner and one mode a session, as sign-off times them
set corner $::env(CORNER)
set mode $::env(MODE)
read_kit $corner $flavours $macros
read_db $build_dir/eco.odb
# The parasitics come before the constraints, as in sign-off: the ports' reference pin (at_mean_arrival) is the
# register clock pin nearest the mean arrival when the SDC is read, and without parasitics another pin is chosen.
read_spef $build_dir/eco.spef
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set_propagated_clock [all_clocks]

set report $build_dir/reports/eco_${mode}_${corner}.txt
puts [format "eco %s %s: setup %.1f ps, %d failures; hold %.1f ps, %d failures" $mode $corner \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] \
  [sta::endpoint_violation_count min]]
tee -file $report [list report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1]
tee -append -file $report [list report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1]
