name,figure,value
lorca_dfa,bench_accept_all_bytes_per_cycle,1
lorca_dfa,bench_accept_all_reports_per_cycle,1
lorca_dfa,bench_burst_bytes_per_cycle,0.1667
lorca_dfa,bench_bytes_per_cycle,3
lorca_dfa,bench_cycles,1713
lorca_dfa,bench_lanes,3
lorca_dfa,bench_open64_bytes_per_cycle,3
lorca_dfa,bench_port_latency_cycles,11
lorca_dfa,bench_stalled_ahead_latency_cycles,11
lorca_dfa,bench_state_loop_cycles,6
lorca_dfa,bench_waiting_stream_cycles,105
lorca_dfa,bench_waiting_stream_passed,9
lorca_dfa,bench_window_from_ns,54348.5
lorca_dfa,bench_window_to_ns,56061.5
lorca_dfa,bytes_per_lane_cycle,1
lorca_dfa,cell_area_um2,8211.22
lorca_dfa,core_area_um2,27139.8
lorca_dfa,die_area_um2,28623
lorca_dfa,excepted_endpoints,356
lorca_dfa,exceptions,8
lorca_dfa,hold_slack_ns,0.012677
lorca_dfa,max_delays_ns,1
lorca_dfa,period_ns,1
lorca_dfa,power_mw,80.6027
lorca_dfa,setup_slack_ns,0.080246
lorca_dfa,synth_cells,43325
lorca_dfa,timed_endpoints,94536
lorca_dfa,wire_length_um,506975
lorca_dfa4,bench_accept_all_bytes_per_cycle,1
lorca_dfa4,bench_accept_all_reports_per_cycle,1
lorca_dfa4,bench_burst_bytes_per_cycle,0.1667
lorca_dfa4,bench_bytes_per_cycle,4
lorca_dfa4,bench_cycles,1707
lorca_dfa4,bench_lanes,4
lorca_dfa4,bench_open64_bytes_per_cycle,4
lorca_dfa4,bench_port_latency_cycles,11
lorca_dfa4,bench_stalled_ahead_latency_cycles,11
lorca_dfa4,bench_state_loop_cycles,6
lorca_dfa4,bench_waiting_stream_cycles,99
lorca_dfa4,bench_waiting_stream_passed,9
lorca_dfa4,bench_window_from_ns,54354.5
lorca_dfa4,bench_window_to_ns,56061.5
lorca_dfa4,bytes_per_lane_cycle,1
lorca_dfa4,cell_area_um2,10439.6
lorca_dfa4,core_area_um2,34628.1
lorca_dfa4,die_area_um2,36301.2
lorca_dfa4,excepted_endpoints,404
lorca_dfa4,exceptions,8
lorca_dfa4,hold_slack_ns,0.01368
lorca_dfa4,max_delays_ns,1
lorca_dfa4,period_ns,1
lorca_dfa4,power_mw,104.061
lorca_dfa4,setup_slack_ns,0.080614
lorca_dfa4,synth_cells,53616
lorca_dfa4,timed_endpoints,119281
lorca_dfa4,wire_length_um,612984
lorca_dfa4_1g25,bench_accept_all_bytes_per_cycle,1
lorca_dfa4_1g25,bench_accept_all_reports_per_cycle,1
lorca_dfa4_1g25,bench_burst_bytes_per_cycle,0.1667
lorca_dfa4_1g25,bench_bytes_per_cycle,4
lorca_dfa4_1g25,bench_cycles,1707
lorca_dfa4_1g25,bench_lanes,4
lorca_dfa4_1g25,bench_open64_bytes_per_cycle,4
lorca_dfa4_1g25,bench_port_latency_cycles,11
lorca_dfa4_1g25,bench_stalled_ahead_latency_cycles,11
lorca_dfa4_1g25,bench_state_loop_cycles,6
lorca_dfa4_1g25,bench_waiting_stream_cycles,99
lorca_dfa4_1g25,bench_waiting_stream_passed,9
lorca_dfa4_1g25,bench_window_from_ns,54318.8
lorca_dfa4_1g25,bench_window_to_ns,55684.4
lorca_dfa4_1g25,bytes_per_lane_cycle,1
lorca_dfa4_1g25,cell_area_um2,10676
lorca_dfa4_1g25,core_area_um2,34628.1
lorca_dfa4_1g25,die_area_um2,36301.2
lorca_dfa4_1g25,excepted_endpoints,420
lorca_dfa4_1g25,exceptions,8
lorca_dfa4_1g25,hold_slack_ns,0.013214
lorca_dfa4_1g25,max_delays_ns,0.8
lorca_dfa4_1g25,period_ns,0.8
lorca_dfa4_1g25,power_mw,129.74
lorca_dfa4_1g25,setup_slack_ns,0.003829
lorca_dfa4_1g25,synth_cells,55426
lorca_dfa4_1g25,timed_endpoints,121193
lorca_dfa4_1g25,wire_length_um,594807
