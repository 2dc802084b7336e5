source /opt/signoff/sdc.tcl

# clocks
create_clock -name noc_clk -period 10000 [get_ports noc_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {![info exists ::flow_scan_enable_free]} {
  # scan_en is high while the chains shift, so every scan flop takes its scan input. The flow leaves it free
  # (flow_scan_enable_free), because OpenSTA passes no clock edge through a gate whose test enable is held high.
  set_case_analysis 1 [get_ports scan_en]
}
# test_mode is high in test, so the reset pins reach the registers in place of the synchronized resets.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {noc_clk apb_clk}]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

set noc [at_mean_arrival noc_clk]
set apb [at_mean_arrival apb_clk]

# noc_clk ports, 45% of the period; the reset pin is a plain input of the tester here
set inputs [get_ports -filter "direction == input" {s0_* s1_* s2_* s3_* m0_* m1_*}]
set outputs [get_ports -filter "direction == output" {s0_* s1_* s2_* s3_* m0_* m1_*}]
set_input_delay {*}$noc -max 4500 $inputs
set_input_delay {*}$noc -min 0 $inputs
set_output_delay {*}$noc -max 4500 $outputs
set_output_delay {*}$noc -min 0 $outputs
set inputs [get_ports {noc_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$noc -max 4500 $inputs
set_input_delay {*}$noc -min 0 $inputs
set_output_delay {*}$noc -max 4500 $outputs
set_output_delay {*}$noc -min 0 $outputs

# apb_clk ports, 45% of the period
set inputs [get_ports -filter "direction == input" {apb_p* apb_rst_n scan_in[16]}]
set outputs [get_ports -filter "direction == output" {apb_p* scan_out[16]}]
set_input_delay {*}$apb -max 4500 $inputs
set_input_delay {*}$apb -min 0 $inputs
set_output_delay {*}$apb -max 4500 $outputs
set_output_delay {*}$apb -min 0 $outputs

# apb bridge crossings, bound as in operation because the clocks stay asynchronous in test
# The request phase and the noc_clk side's view of the apb_clk reset cross into two-flop synchronizers, bound to
# one noc_clk period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] \
  -to [get_pins {u_apb_bridge.u_request_phase.first_stage*/D u_apb_bridge.u_noc_ready.first_stage*/D}]
# The clocks are asynchronous, so a synchronizer input has no hold check.
set_false_path -hold -from [get_clocks apb_clk] \
  -to [get_pins {u_apb_bridge.u_request_phase.first_stage*/D u_apb_bridge.u_noc_ready.first_stage*/D}]
# The served phase crosses into a two-flop synchronizer in apb_clk, bound to one noc_clk period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks noc_clk] \
  -to [get_pins u_apb_bridge.u_served_phase.first_stage*/D]
# asynchronous clocks, so no hold check
set_false_path -hold -from [get_clocks noc_clk] -to [get_pins u_apb_bridge.u_served_phase.first_stage*/D]
# In test the apb_rst_n pin itself clears the bridge's synchronizers, in place of the synchronized reset. The tester
# changes the pin up to 4.5 ns after an apb_clk edge, so its assertion is bound to one shift period (r11: a bound of
# 943 ps from all of apb_clk missed by 3.78 ns).
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n] \
  -to [get_pins {u_apb_bridge.u_request_phase.*/*SETN u_apb_bridge.u_apb_running.*/*SETN
    u_apb_bridge.u_noc_ready.*/*SETN}]
# Its release is resynchronized, so it needs no removal check.
set_false_path -hold -from [get_ports apb_rst_n] \
  -to [get_pins {u_apb_bridge.u_request_phase.*/*SETN u_apb_bridge.u_apb_running.*/*SETN
    u_apb_bridge.u_noc_ready.*/*SETN}]
# In test the noc_rst_n pin itself clears the apb_clk synchronizer that reports the noc_clk reset, since test_mode
# passes it in place of the synchronized reset. The tester changes the pin up to 4.5 ns after a noc_clk edge, so
# the crossing is bound to one shift period. A bound of one functional period, from all of noc_clk, could not be
# met from the pin (r10: -4.19 ns).
set_max_delay 10000 -ignore_clock_latency -from [get_ports noc_rst_n] -to [get_pins u_apb_bridge.u_noc_running.*/*SETN]
# Its release is resynchronized in apb_clk, so it needs no removal check.
set_false_path -hold -from [get_ports noc_rst_n] -to [get_pins u_apb_bridge.u_noc_running.*/*SETN]
# The held write, address and data change only between accesses and are read in noc_clk two synchronizer stages
# after the request phase, so one noc_clk period bounds them.
set_max_delay 943 -ignore_clock_latency -from [get_cells u_apb_bridge.held_*] -to [get_clocks noc_clk]
# They are stable when read, so they have no hold check.
set_false_path -hold -from [get_cells u_apb_bridge.held_*] -to [get_clocks noc_clk]
# The result is held until the next request and read in apb_clk two synchronizer stages after the served phase,
# bound to one noc_clk period in the same way.
set_max_delay 943 -ignore_clock_latency -from [get_cells u_apb_bridge.result_*] -to [get_clocks apb_clk]
# It is stable when read, so it has no hold check.
set_false_path -hold -from [get_cells u_apb_bridge.result_*] -to [get_clocks apb_clk]
