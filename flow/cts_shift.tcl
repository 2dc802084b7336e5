source flow/common.tcl
source flow/noc_slice/setup.tcl
set_thread_count $threads

set fast_corner ff
read_kit [list $slow_corner $fast_corner] $flavours $macros
read_db $build_dir/cts_hold.odb
set block [ord::get_db_block]

# The shift mode's own paths, the reset pins through test_mode among them, get hold repair in a session of their
# own, because OpenSTA cannot drop the port delays that the func constraints set against the built tree. In r10
# noc_rst_n reached the noc_clk reset synchronizers 105 ps inside their removal window. scan_en is left free, and
# the buffers are capped, since a shift path once took a buffer a pass without gain.
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_constraints $sdc_shift
set_propagated_clock [all_clocks]
set_kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use $dont_use
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 15 -skip_buffer_removal -max_buffer_percent 1 -verbose
puts "shift hold repair cells: [expr {[llength [$block getInsts]] - $cells_before}]"

# ports that the repairs left meeting logic directly get their buffer back
puts "port buffers: [buffer_bare_ports $port_buffer]"
global_connect

# legal placement
detailed_placement
check_placement -verbose
write_stage cts
