name,figure,value
leine_rce,bench_lanes,3
leine_rce,bench_mbps,2700
leine_rce,cell_area_um2,8603.95
leine_rce,core_area_um2,64564.4
leine_rce,die_area_um2,67371.3
leine_rce,excepted_endpoints,2628
leine_rce,exceptions,10
leine_rce,hold_slack_ns,0.002185
leine_rce,lane_mbps,900
leine_rce,max_delays_ns,19.111
leine_rce,period_ns,1.111
leine_rce,power_mw,106.212
leine_rce,setup_slack_ns,0.006619
leine_rce,synth_cells,54338
leine_rce,timed_endpoints,45982
leine_rce,wire_length_um,423458
leine_rce_eco,bench_lanes,3
leine_rce_eco,bench_mbps,2700
leine_rce_eco,cell_area_um2,8603.95
leine_rce_eco,core_area_um2,64564.4
leine_rce_eco,die_area_um2,67371.3
leine_rce_eco,excepted_endpoints,2628
leine_rce_eco,exceptions,10
leine_rce_eco,hold_slack_ns,0.002436
leine_rce_eco,lane_mbps,900
leine_rce_eco,max_delays_ns,19.111
leine_rce_eco,period_ns,1.111
leine_rce_eco,power_mw,106.363
leine_rce_eco,setup_slack_ns,0.006047
leine_rce_eco,synth_cells,54338
leine_rce_eco,timed_endpoints,45982
leine_rce_eco,wire_length_um,423458
leine_rce_meco,bench_lanes,3
leine_rce_meco,bench_mbps,2700
leine_rce_meco,cell_area_um2,8603.95
leine_rce_meco,core_area_um2,64564.4
leine_rce_meco,die_area_um2,67371.3
leine_rce_meco,excepted_endpoints,2628
leine_rce_meco,exceptions,10
leine_rce_meco,hold_slack_ns,0.002436
leine_rce_meco,lane_mbps,900
leine_rce_meco,max_delays_ns,19.111
leine_rce_meco,period_ns,1.111
leine_rce_meco,power_mw,106.363
leine_rce_meco,setup_slack_ns,0.006088
leine_rce_meco,synth_cells,54177
leine_rce_meco,timed_endpoints,45986
leine_rce_meco,wire_length_um,423986
