name,figure,value
qm_central,bench_bank_pressure_rate_pct,100
qm_central,bench_cycles,12212
qm_central,bench_latency_cycles,11
qm_central,bench_line_rate_pct,100
qm_central,bench_no_isolation_rate_pct,55.98
qm_central,bench_victim_rate_pct,102.03
qm_central,bench_victim_same_output_rate_pct,100.39
qm_central,cell_area_um2,6741.44
qm_central,core_area_um2,10445.3
qm_central,die_area_um2,10445.3
qm_central,excepted_endpoints,0
qm_central,exceptions,1
qm_central,hold_slack_ns,0.006861
qm_central,period_ns,1.023
qm_central,power_mw,18.3309
qm_central,setup_slack_ns,0.023472
qm_central,synth_cells,37862
qm_central,timed_endpoints,34238
qm_central,wire_length_um,350002
qm_port,bench_bank_pressure_rate_pct,100
qm_port,bench_cycles,12212
qm_port,bench_latency_cycles,11
qm_port,bench_line_rate_pct,100
qm_port,bench_no_isolation_rate_pct,55.98
qm_port,bench_victim_rate_pct,102.03
qm_port,bench_victim_same_output_rate_pct,100.39
qm_port,cell_area_um2,5054.96
qm_port,core_area_um2,20248.7
qm_port,die_area_um2,20248.7
qm_port,excepted_endpoints,0
qm_port,exceptions,1
qm_port,hold_slack_ns,0.007427
qm_port,period_ns,1.023
qm_port,power_mw,54.548
qm_port,setup_slack_ns,0.02941
qm_port,synth_cells,30474
qm_port,timed_endpoints,27994
qm_port,wire_length_um,289415
qm_tile,bench_bank_pressure_rate_pct,100
qm_tile,bench_cycles,12212
qm_tile,bench_latency_cycles,11
qm_tile,bench_line_rate_pct,100
qm_tile,bench_no_isolation_rate_pct,55.98
qm_tile,bench_victim_rate_pct,102.03
qm_tile,bench_victim_same_output_rate_pct,100.39
qm_tile,cell_area_um2,1249.7
qm_tile,core_area_um2,156246
qm_tile,die_area_um2,157959
qm_tile,excepted_endpoints,352
qm_tile,exceptions,10
qm_tile,hold_slack_ns,0.002332
qm_tile,max_delays_ns,15.023
qm_tile,period_ns,1.023
qm_tile,power_mw,5.60965
qm_tile,setup_slack_ns,0.045018
qm_tile,synth_cells,5050
qm_tile,timed_endpoints,15504
qm_tile,wire_length_um,337011
