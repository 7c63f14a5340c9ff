name,figure,value
qm_central,bench_bank_pressure_rate_pct,100
qm_central,bench_cycles,12860
qm_central,bench_latency_cycles,11
qm_central,bench_line_rate_pct,100
qm_central,bench_no_isolation_rate_pct,58.83
qm_central,bench_stall_one_bank_rate_pct,100
qm_central,bench_victim_rate_pct,100
qm_central,bench_victim_same_output_rate_pct,100
qm_central,cell_area_um2,6831.46
qm_central,core_area_um2,10735.5
qm_central,die_area_um2,10735.5
qm_central,excepted_endpoints,0
qm_central,exceptions,1
qm_central,hold_slack_ns,0.009493
qm_central,period_ns,1.023
qm_central,power_mw,18.1875
qm_central,setup_slack_ns,0.032275
qm_central,synth_cells,37939
qm_central,timed_endpoints,35390
qm_central,wire_length_um,343790
qm_port,bench_bank_pressure_rate_pct,100
qm_port,bench_cycles,12860
qm_port,bench_latency_cycles,11
qm_port,bench_line_rate_pct,100
qm_port,bench_no_isolation_rate_pct,58.83
qm_port,bench_stall_one_bank_rate_pct,100
qm_port,bench_victim_rate_pct,100
qm_port,bench_victim_same_output_rate_pct,100
qm_port,cell_area_um2,5561.12
qm_port,core_area_um2,20827.2
qm_port,die_area_um2,20827.2
qm_port,excepted_endpoints,0
qm_port,exceptions,1
qm_port,hold_slack_ns,0.007094
qm_port,period_ns,1.023
qm_port,power_mw,51.267
qm_port,setup_slack_ns,0.052606
qm_port,synth_cells,30862
qm_port,timed_endpoints,29324
qm_port,wire_length_um,319655
qm_tile,bench_bank_pressure_rate_pct,100
qm_tile,bench_cycles,12860
qm_tile,bench_latency_cycles,11
qm_tile,bench_line_rate_pct,100
qm_tile,bench_no_isolation_rate_pct,58.83
qm_tile,bench_stall_one_bank_rate_pct,100
qm_tile,bench_victim_rate_pct,100
qm_tile,bench_victim_same_output_rate_pct,100
qm_tile,cell_area_um2,1277.02
qm_tile,core_area_um2,156246
qm_tile,die_area_um2,157959
qm_tile,excepted_endpoints,352
qm_tile,exceptions,10
qm_tile,hold_slack_ns,0.008875
qm_tile,max_delays_ns,15.023
qm_tile,period_ns,1.023
qm_tile,power_mw,229.019
qm_tile,setup_slack_ns,0.087892
qm_tile,synth_cells,5093
qm_tile,timed_endpoints,15544
qm_tile,wire_length_um,329958
