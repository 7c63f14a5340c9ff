name,figure,value
qm_central,bench_bank_pressure_rate_pct,100
qm_central,bench_contention_holder_busy_pct,100
qm_central,bench_contention_holder_worst_flow_pct,100
qm_central,bench_cycles,12713
qm_central,bench_full_load_contention_busy_pct,100
qm_central,bench_full_load_contention_worst_flow_pct,98.47
qm_central,bench_full_port_drain_link_pct,100
qm_central,bench_full_port_drain_rate_pct,100
qm_central,bench_granted_elsewhere_busy_pct,100
qm_central,bench_hot_spot_cold_mixed_worst_pct,98.57
qm_central,bench_hot_spot_cold_worst_pct,100
qm_central,bench_hot_spot_drawn_worst_pct,98.75
qm_central,bench_hot_spot_spread_worst_pct,98.83
qm_central,bench_latency_cycles,11
qm_central,bench_line_rate_pct,100
qm_central,bench_no_isolation_rate_pct,59.22
qm_central,bench_output_contention_rate_pct,100
qm_central,bench_partial_load_contention_busy_pct,100
qm_central,bench_partial_load_contention_worst_flow_pct,98.57
qm_central,bench_paused_handover_cycles,4
qm_central,bench_single_handover_busy_pct,100
qm_central,bench_single_offer_busy_pct,99.97
qm_central,bench_stall_backlog_rate_pct,100
qm_central,bench_stall_isolated_rate_pct,100
qm_central,bench_stall_one_bank_rate_pct,100
qm_central,bench_stall_short_runs_rate_pct,100
qm_central,bench_stall_three_runs_rate_pct,100
qm_central,bench_stall_two_runs_rate_pct,100
qm_central,bench_stall_write_bank_rate_pct,100
qm_central,bench_victim_rate_pct,100
qm_central,bench_victim_same_output_rate_pct,100
qm_central,cell_area_um2,6961.24
qm_central,core_area_um2,10735.5
qm_central,die_area_um2,10735.5
qm_central,excepted_endpoints,0
qm_central,exceptions,1
qm_central,hold_slack_ns,0.010144
qm_central,period_ns,1.023
qm_central,power_mw,16.9057
qm_central,setup_slack_ns,0.02318
qm_central,synth_cells,37418
qm_central,timed_endpoints,35518
qm_central,wire_length_um,353852
qm_port,bench_bank_pressure_rate_pct,100
qm_port,bench_contention_holder_busy_pct,100
qm_port,bench_contention_holder_worst_flow_pct,100
qm_port,bench_cycles,12713
qm_port,bench_full_load_contention_busy_pct,100
qm_port,bench_full_load_contention_worst_flow_pct,98.47
qm_port,bench_full_port_drain_link_pct,100
qm_port,bench_full_port_drain_rate_pct,100
qm_port,bench_granted_elsewhere_busy_pct,100
qm_port,bench_hot_spot_cold_mixed_worst_pct,98.57
qm_port,bench_hot_spot_cold_worst_pct,100
qm_port,bench_hot_spot_drawn_worst_pct,98.75
qm_port,bench_hot_spot_spread_worst_pct,98.83
qm_port,bench_latency_cycles,11
qm_port,bench_line_rate_pct,100
qm_port,bench_no_isolation_rate_pct,59.22
qm_port,bench_output_contention_rate_pct,100
qm_port,bench_partial_load_contention_busy_pct,100
qm_port,bench_partial_load_contention_worst_flow_pct,98.57
qm_port,bench_paused_handover_cycles,4
qm_port,bench_single_handover_busy_pct,100
qm_port,bench_single_offer_busy_pct,99.97
qm_port,bench_stall_backlog_rate_pct,100
qm_port,bench_stall_isolated_rate_pct,100
qm_port,bench_stall_one_bank_rate_pct,100
qm_port,bench_stall_short_runs_rate_pct,100
qm_port,bench_stall_three_runs_rate_pct,100
qm_port,bench_stall_two_runs_rate_pct,100
qm_port,bench_stall_write_bank_rate_pct,100
qm_port,bench_victim_rate_pct,100
qm_port,bench_victim_same_output_rate_pct,100
qm_port,cell_area_um2,5459.32
qm_port,core_area_um2,20827.2
qm_port,die_area_um2,20827.2
qm_port,excepted_endpoints,0
qm_port,exceptions,1
qm_port,hold_slack_ns,0.012019
qm_port,period_ns,1.023
qm_port,power_mw,52.0033
qm_port,setup_slack_ns,0.057104
qm_port,synth_cells,30785
qm_port,timed_endpoints,28308
qm_port,wire_length_um,325036
qm_tile,bench_bank_pressure_rate_pct,100
qm_tile,bench_contention_holder_busy_pct,100
qm_tile,bench_contention_holder_worst_flow_pct,100
qm_tile,bench_cycles,12713
qm_tile,bench_full_load_contention_busy_pct,100
qm_tile,bench_full_load_contention_worst_flow_pct,98.47
qm_tile,bench_full_port_drain_link_pct,100
qm_tile,bench_full_port_drain_rate_pct,100
qm_tile,bench_granted_elsewhere_busy_pct,100
qm_tile,bench_hot_spot_cold_mixed_worst_pct,98.57
qm_tile,bench_hot_spot_cold_worst_pct,100
qm_tile,bench_hot_spot_drawn_worst_pct,98.75
qm_tile,bench_hot_spot_spread_worst_pct,98.83
qm_tile,bench_latency_cycles,11
qm_tile,bench_line_rate_pct,100
qm_tile,bench_no_isolation_rate_pct,59.22
qm_tile,bench_output_contention_rate_pct,100
qm_tile,bench_partial_load_contention_busy_pct,100
qm_tile,bench_partial_load_contention_worst_flow_pct,98.57
qm_tile,bench_paused_handover_cycles,4
qm_tile,bench_single_handover_busy_pct,100
qm_tile,bench_single_offer_busy_pct,99.97
qm_tile,bench_stall_backlog_rate_pct,100
qm_tile,bench_stall_isolated_rate_pct,100
qm_tile,bench_stall_one_bank_rate_pct,100
qm_tile,bench_stall_short_runs_rate_pct,100
qm_tile,bench_stall_three_runs_rate_pct,100
qm_tile,bench_stall_two_runs_rate_pct,100
qm_tile,bench_stall_write_bank_rate_pct,100
qm_tile,bench_victim_rate_pct,100
qm_tile,bench_victim_same_output_rate_pct,100
qm_tile,cell_area_um2,1306.03
qm_tile,core_area_um2,156246
qm_tile,die_area_um2,157959
qm_tile,excepted_endpoints,352
qm_tile,exceptions,10
qm_tile,hold_slack_ns,0.005296
qm_tile,max_delays_ns,15.023
qm_tile,period_ns,1.023
qm_tile,power_mw,230.998
qm_tile,setup_slack_ns,0.075483
qm_tile,synth_cells,5092
qm_tile,timed_endpoints,15576
qm_tile,wire_length_um,335096
