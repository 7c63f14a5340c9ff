name,figure,value
qm_central,bench_bank_pressure_rate_pct,100
qm_central,bench_cycles,12966
qm_central,bench_latency_cycles,11
qm_central,bench_line_rate_pct,100
qm_central,bench_no_isolation_rate_pct,58.44
qm_central,bench_output_contention_rate_pct,99.95
qm_central,bench_stall_backlog_rate_pct,100
qm_central,bench_stall_isolated_rate_pct,100
qm_central,bench_stall_one_bank_rate_pct,100
qm_central,bench_victim_rate_pct,100
qm_central,bench_victim_same_output_rate_pct,100
qm_central,cell_area_um2,6821.95
qm_central,core_area_um2,10735.5
qm_central,die_area_um2,10735.5
qm_central,excepted_endpoints,0
qm_central,exceptions,1
qm_central,hold_slack_ns,0.010074
qm_central,period_ns,1.023
qm_central,power_mw,17.7381
qm_central,setup_slack_ns,0.020621
qm_central,synth_cells,38434
qm_central,timed_endpoints,34926
qm_central,wire_length_um,321836
qm_port,bench_bank_pressure_rate_pct,100
qm_port,bench_cycles,12966
qm_port,bench_latency_cycles,11
qm_port,bench_line_rate_pct,100
qm_port,bench_no_isolation_rate_pct,58.44
qm_port,bench_output_contention_rate_pct,99.95
qm_port,bench_stall_backlog_rate_pct,100
qm_port,bench_stall_isolated_rate_pct,100
qm_port,bench_stall_one_bank_rate_pct,100
qm_port,bench_victim_rate_pct,100
qm_port,bench_victim_same_output_rate_pct,100
qm_port,cell_area_um2,5489.05
qm_port,core_area_um2,20827.2
qm_port,die_area_um2,20827.2
qm_port,excepted_endpoints,0
qm_port,exceptions,1
qm_port,hold_slack_ns,0.010665
qm_port,period_ns,1.023
qm_port,power_mw,51.4031
qm_port,setup_slack_ns,0.040282
qm_port,synth_cells,30751
qm_port,timed_endpoints,29204
qm_port,wire_length_um,315162
qm_tile,bench_bank_pressure_rate_pct,100
qm_tile,bench_cycles,12966
qm_tile,bench_latency_cycles,11
qm_tile,bench_line_rate_pct,100
qm_tile,bench_no_isolation_rate_pct,58.44
qm_tile,bench_output_contention_rate_pct,99.95
qm_tile,bench_stall_backlog_rate_pct,100
qm_tile,bench_stall_isolated_rate_pct,100
qm_tile,bench_stall_one_bank_rate_pct,100
qm_tile,bench_victim_rate_pct,100
qm_tile,bench_victim_same_output_rate_pct,100
qm_tile,cell_area_um2,1292.53
qm_tile,core_area_um2,156246
qm_tile,die_area_um2,157959
qm_tile,excepted_endpoints,352
qm_tile,exceptions,10
qm_tile,hold_slack_ns,0.008496
qm_tile,max_delays_ns,15.023
qm_tile,period_ns,1.023
qm_tile,power_mw,229.305
qm_tile,setup_slack_ns,0.084178
qm_tile,synth_cells,5095
qm_tile,timed_endpoints,15544
qm_tile,wire_length_um,324883
