source /opt/signoff/sdc.tcl

# clocks
create_clock -name noc_clk -period 943 [get_ports noc_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is low in operation, so the synchronized resets drive the logic.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in operation, so the scan muxes pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# west ports
set inputs [get_ports -filter "direction == input" {s0_* s1_* s2_* s3_*}]
set outputs [get_ports -filter "direction == output" {s0_* s1_* s2_* s3_*}]
set_input_delay {*}$noc -max 380 $inputs
set_input_delay {*}$noc -min 0 $inputs
set_output_delay {*}$noc -max 380 $outputs
set_output_delay {*}$noc -min 0 $outputs

# east ports
set inputs [get_ports -filter "direction == input" {m0_* m1_*}]
set outputs [get_ports -filter "direction == output" {m0_* m1_*}]
set_input_delay {*}$noc -max 470 $inputs
set_input_delay {*}$noc -min 0 $inputs
set_output_delay {*}$noc -max 470 $outputs
set_output_delay {*}$noc -min 0 $outputs

# apb
set inputs [get_ports -filter "direction == input" apb_p*]
set outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb -max 4500 $inputs
set_input_delay {*}$apb -min 0 $inputs
set_output_delay {*}$apb -max 4500 $outputs
set_output_delay {*}$apb -min 0 $outputs

# scan and test, 45% of the period of each chain's clock; chain 16 runs on apb_clk
set inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$noc -max 425 $inputs
set_input_delay {*}$noc -min 0 $inputs
set_output_delay {*}$noc -max 425 $outputs
set_output_delay {*}$noc -min 0 $outputs
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# resets
# The reset pins are asserted asynchronously and released through the two-flop reset synchronizers. Each is bound
# to one noc_clk period. The timer holds to it only the set and clear pins of the flops that each pin drives
# directly (u_noc_reset, u_apb_reset and the six pin-gate synchronizers), because its set and clear to output arcs
# are off. scripts/check_reset_paths.tcl enables those arcs and times the fall at the 30 gated ready and valid pins
# and at apb_pready against one period of the pin's clock, since the assertion has no launch edge and every master
# is reset with noc_rst_n.
set_max_delay 943 -ignore_clock_latency -from [get_ports {noc_rst_n apb_rst_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {noc_rst_n apb_rst_n}]

# apb bridge crossings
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
# The apb_clk reset clears the noc_clk synchronizers asynchronously, and its assertion is bound to one noc_clk
# period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] \
  -to [get_pins {u_apb_bridge.u_request_phase.*/*SETN u_apb_bridge.u_apb_running.*/*SETN
    u_apb_bridge.u_noc_ready.*/*SETN}]
# Its release is resynchronized in noc_clk, so it needs no removal check.
set_false_path -hold -from [get_clocks apb_clk] \
  -to [get_pins {u_apb_bridge.u_request_phase.*/*SETN u_apb_bridge.u_apb_running.*/*SETN
    u_apb_bridge.u_noc_ready.*/*SETN}]
# The noc_clk reset clears the apb_clk synchronizer that reports it, bound to one noc_clk period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks noc_clk] -to [get_pins u_apb_bridge.u_noc_running.*/*SETN]
# Its release is resynchronized in apb_clk, so it needs no removal check.
set_false_path -hold -from [get_clocks noc_clk] -to [get_pins u_apb_bridge.u_noc_running.*/*SETN]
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
