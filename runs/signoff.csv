name,figure,value
qm_port,cell_area_um2,4910.5
qm_port,core_area_um2,19959.4
qm_port,die_area_um2,19959.4
qm_port,hold_slack_ns,0.013244
qm_port,period_ns,1.023
qm_port,power_mw,52.7908
qm_port,setup_slack_ns,0.038349
qm_port,wire_length_um,287894
