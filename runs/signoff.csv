name,figure,value
scheldt_cal,bench_block_cycles,1536
scheldt_cal,bench_trim_update_cycles,133
scheldt_cal,cell_area_um2,465962
scheldt_cal,core_area_um2,5.05195e+06
scheldt_cal,die_area_um2,5.3507e+06
scheldt_cal,excepted_endpoints,1617
scheldt_cal,exceptions,21
scheldt_cal,hold_slack_ns,0.13919
scheldt_cal,max_delays_ns,19.047
scheldt_cal,period_ns,12.698
scheldt_cal,power_mw,111.2
scheldt_cal,setup_slack_ns,1.35074
scheldt_cal,synth_cells,32728
scheldt_cal,timed_endpoints,42352
scheldt_cal,wire_length_um,2.49515e+06
scheldt_cal-eco,bench_block_cycles,1536
scheldt_cal-eco,bench_trim_update_cycles,133
scheldt_cal-eco,cell_area_um2,508309
scheldt_cal-eco,core_area_um2,5.05195e+06
scheldt_cal-eco,die_area_um2,5.3507e+06
scheldt_cal-eco,excepted_endpoints,1621
scheldt_cal-eco,exceptions,21
scheldt_cal-eco,hold_slack_ns,0.110272
scheldt_cal-eco,max_delays_ns,19.047
scheldt_cal-eco,period_ns,12.698
scheldt_cal-eco,power_mw,117.447
scheldt_cal-eco,setup_slack_ns,0.888865
scheldt_cal-eco,synth_cells,36194
scheldt_cal-eco,timed_endpoints,46091
scheldt_cal-eco,wire_length_um,2.75335e+06
scheldt_cal-r13,bench_block_cycles,1536
scheldt_cal-r13,bench_trim_update_cycles,133
scheldt_cal-r13,cell_area_um2,508340
scheldt_cal-r13,core_area_um2,5.05195e+06
scheldt_cal-r13,die_area_um2,5.3507e+06
scheldt_cal-r13,excepted_endpoints,1621
scheldt_cal-r13,exceptions,21
scheldt_cal-r13,hold_slack_ns,0.110272
scheldt_cal-r13,max_delays_ns,19.047
scheldt_cal-r13,period_ns,12.698
scheldt_cal-r13,power_mw,117.469
scheldt_cal-r13,setup_slack_ns,0.894103
scheldt_cal-r13,synth_cells,36194
scheldt_cal-r13,timed_endpoints,46091
scheldt_cal-r13,wire_length_um,2.7534e+06
scheldt_cal-r14,bench_block_cycles,1536
scheldt_cal-r14,bench_trim_update_cycles,133
scheldt_cal-r14,cell_area_um2,508723
scheldt_cal-r14,core_area_um2,5.05195e+06
scheldt_cal-r14,die_area_um2,5.3507e+06
scheldt_cal-r14,excepted_endpoints,1623
scheldt_cal-r14,exceptions,21
scheldt_cal-r14,hold_slack_ns,0.109829
scheldt_cal-r14,max_delays_ns,19.047
scheldt_cal-r14,period_ns,12.698
scheldt_cal-r14,power_mw,117.496
scheldt_cal-r14,setup_slack_ns,0.894157
scheldt_cal-r14,synth_cells,36329
scheldt_cal-r14,timed_endpoints,46092
scheldt_cal-r14,wire_length_um,2.75686e+06
scheldt_cal_2g8,bench_block_cycles,1536
scheldt_cal_2g8,bench_trim_update_cycles,133
scheldt_cal_2g8,cell_area_um2,509633
scheldt_cal_2g8,core_area_um2,5.14551e+06
scheldt_cal_2g8,die_area_um2,5.44841e+06
scheldt_cal_2g8,excepted_endpoints,1641
scheldt_cal_2g8,exceptions,21
scheldt_cal_2g8,hold_slack_ns,0.131457
scheldt_cal_2g8,max_delays_ns,17.142
scheldt_cal_2g8,period_ns,11.428
scheldt_cal_2g8,power_mw,126.375
scheldt_cal_2g8,setup_slack_ns,0.878297
scheldt_cal_2g8,synth_cells,36906
scheldt_cal_2g8,timed_endpoints,46077
scheldt_cal_2g8,wire_length_um,2.65589e+06
scheldt_cal_2g8-r13,bench_block_cycles,1536
scheldt_cal_2g8-r13,bench_trim_update_cycles,133
scheldt_cal_2g8-r13,cell_area_um2,509664
scheldt_cal_2g8-r13,core_area_um2,5.14551e+06
scheldt_cal_2g8-r13,die_area_um2,5.44841e+06
scheldt_cal_2g8-r13,excepted_endpoints,1641
scheldt_cal_2g8-r13,exceptions,21
scheldt_cal_2g8-r13,hold_slack_ns,0.123415
scheldt_cal_2g8-r13,max_delays_ns,17.142
scheldt_cal_2g8-r13,period_ns,11.428
scheldt_cal_2g8-r13,power_mw,126.4
scheldt_cal_2g8-r13,setup_slack_ns,0.861595
scheldt_cal_2g8-r13,synth_cells,36906
scheldt_cal_2g8-r13,timed_endpoints,46077
scheldt_cal_2g8-r13,wire_length_um,2.65596e+06
scheldt_cal_2g8-r14,bench_block_cycles,1536
scheldt_cal_2g8-r14,bench_trim_update_cycles,133
scheldt_cal_2g8-r14,cell_area_um2,510166
scheldt_cal_2g8-r14,core_area_um2,5.14551e+06
scheldt_cal_2g8-r14,die_area_um2,5.44841e+06
scheldt_cal_2g8-r14,excepted_endpoints,1643
scheldt_cal_2g8-r14,exceptions,21
scheldt_cal_2g8-r14,hold_slack_ns,0.124454
scheldt_cal_2g8-r14,max_delays_ns,17.142
scheldt_cal_2g8-r14,period_ns,11.428
scheldt_cal_2g8-r14,power_mw,126.472
scheldt_cal_2g8-r14,setup_slack_ns,0.866203
scheldt_cal_2g8-r14,synth_cells,37023
scheldt_cal_2g8-r14,timed_endpoints,46078
scheldt_cal_2g8-r14,wire_length_um,2.66634e+06
