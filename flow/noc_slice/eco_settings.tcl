# Settings of the hold ECO on the routed database, apart from flow/noc_slice/setup.tcl so that a change here
# starts only the ECO stage.

# hold ECO on the routed database (flow/eco.tcl): endpoints under eco_hold_target ps of hold slack at the fast
# corner in either mode get delay buffers at their pins, as long as the slow corner's setup slack at the pin, in
# either mode, keeps eco_setup_guard ps after the buffers' slow-corner delay; flow/eco_slack.tcl writes the
# endpoints within the windows (ps) for it.
set eco_hold_target 5.0
set eco_hold_window 15.0
set eco_setup_window 150.0
set eco_setup_guard 20.0
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffers_per_pin 3
set eco_hold_buffer_cap 600
set eco_buffer_ss_delay 30.0
