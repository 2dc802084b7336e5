name,figure,value
noc_slice,bench_apb_first_access_cycles,5
noc_slice,bench_mixed_beats_per_kcycle,3991
noc_slice,bench_read_beats_per_kcycle,1979
noc_slice,bench_read_round_trip_cycles,127
noc_slice,bench_read_slots_in_use_max,24
noc_slice,bench_request_latency_cycles,7
noc_slice,bench_request_latency_near_cycles,7
noc_slice,bench_reset_first_accept_edge,5
noc_slice,bench_response_latency_cycles,7
noc_slice,bench_response_latency_near_cycles,6
noc_slice,bench_single_port_read_beats_per_kcycle,945
noc_slice,bench_unaligned_write_beats_per_kcycle,1000
noc_slice,bench_write_beats_per_kcycle,1999
noc_slice,bench_write_response_latency_cycles,6
noc_slice,bench_write_slots_waiting_max,9
noc_slice,bench_write_tags_in_use_max,32
noc_slice,bench_writes_passing_class0_write_channel0,10
noc_slice,bench_writes_passing_class0_write_channel1,10
noc_slice,cell_area_um2,26678.2
noc_slice,core_area_um2,64953.9
noc_slice,die_area_um2,66339
noc_slice,excepted_endpoints,290
noc_slice,exceptions,30
noc_slice,hold_slack_ns,0.003471
noc_slice,max_delays_ns,10.943
noc_slice,period_ns,0.943
noc_slice,power_mw,143.831
noc_slice,setup_slack_ns,0.010254
noc_slice,synth_cells,133178
noc_slice,timed_endpoints,166711
noc_slice,wire_length_um,1.20471e+06
