name,figure,value
qm_central,cell_area_um2,6155.84
qm_central,core_area_um2,9443.17
qm_central,die_area_um2,9443.17
qm_central,hold_slack_ns,0.009538
qm_central,period_ns,1.023
qm_central,power_mw,12.792
qm_central,setup_slack_ns,0.026448
qm_central,wire_length_um,309415
qm_port,cell_area_um2,4910.5
qm_port,core_area_um2,19959.4
qm_port,die_area_um2,19959.4
qm_port,hold_slack_ns,0.013244
qm_port,period_ns,1.023
qm_port,power_mw,52.7908
qm_port,setup_slack_ns,0.038349
qm_port,wire_length_um,287894
qm_tile,cell_area_um2,1334.27
qm_tile,core_area_um2,152850
qm_tile,die_area_um2,154543
qm_tile,hold_slack_ns,0.002284
qm_tile,period_ns,1.023
qm_tile,power_mw,16.1257
qm_tile,setup_slack_ns,0.142827
qm_tile,wire_length_um,329593
