# Margins and bounds of the timing repair on the global route (flow/global_route.tcl), apart from
# flow/noc_slice/setup.tcl so that a change here starts the global route stage and those after it only.
# The margins come from the endpoint slack of one database at global route against its routed extraction
# (scripts/endpoint_slack.tcl); runs/r17_global_route_repair.rst gives the derivation.
set grt_setup_margin 5
set grt_hold_margin 12
# slew and capacitance margins in percent, less than placement's 20% because the global route's parasitics are
# nearer the routed ones
set grt_slew_margin 15
set grt_cap_margin 15
# bounds: new buffers in percent of the cells, and setup repairs per pass
set grt_setup_buffer_percent 1
set grt_hold_buffer_percent 3
set grt_max_repairs_per_pass 1
