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
