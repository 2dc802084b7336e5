source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports
set start [clock seconds]

read_kit $slow_corner $flavours $macros
read_db $build_dir/pdn.odb
read_constraints $sdc_func
check_constraints
set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use

# global placement
global_placement -timing_driven -routability_driven -density $place_density
write_stage global_place
set global_seconds [expr {[clock seconds] - $start}]

# ties beside their loads, then slew, capacitance and fanout
repair_tie_fanout -separation 1.0 [join $tie_low /]
repair_tie_fanout -separation 1.0 [join $tie_high /]
estimate_parasitics -placement
# Repair skips a net under case analysis, so scan_en is freed while it runs. Unbuffered, its 1,100 clock gate
# pins would break the slew limit in every mode.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
write_stage repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage place
set place_seconds [expr {[clock seconds] - $start}]

# reports
estimate_parasitics -placement
tee -file $build_dir/reports/place_checks.txt \
  {report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1}
tee -file $build_dir/reports/place_hold.txt {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -file $build_dir/reports/place_design.txt {report_design_area}
tee -file $build_dir/reports/place_summary.txt {source flow/report.tcl}
puts "global placement [expr {$global_seconds / 60}] min, placement [expr {$place_seconds / 60}] min"

# picture, at a width where the cells show
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png
