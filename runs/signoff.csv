name,figure,value
consett_sync,bench_search_cycles,444209
consett_sync,bench_search_passes,5008
consett_sync,cell_area_um2,826724
consett_sync,core_area_um2,1.70809e+06
consett_sync,cycles_per_pass,88.6999
consett_sync,die_area_um2,1.80061e+06
consett_sync,excepted_endpoints,4966
consett_sync,exceptions,27
consett_sync,hold_slack_ns,0.028619
consett_sync,max_delays_ns,24
consett_sync,period_ns,7.233
consett_sync,power_mw,77.085
consett_sync,setup_slack_ns,0.06953
consett_sync,synth_cells,41611
consett_sync,timed_endpoints,30538
consett_sync,wire_length_um,3.24592e+06
