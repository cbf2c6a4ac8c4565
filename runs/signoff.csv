name,figure,value
consett_sync,bench_search_cycles,444209
consett_sync,bench_search_passes,5008
consett_sync,cell_area_um2,871790
consett_sync,core_area_um2,1.70809e+06
consett_sync,cycles_per_pass,88.6999
consett_sync,die_area_um2,1.80061e+06
consett_sync,excepted_endpoints,4666
consett_sync,exceptions,31
consett_sync,hold_slack_ns,0.023205
consett_sync,max_delays_ns,24
consett_sync,period_ns,7.233
consett_sync,power_mw,94.0953
consett_sync,setup_slack_ns,0.004492
consett_sync,synth_cells,41878
consett_sync,timed_endpoints,29504
consett_sync,wire_length_um,3.11601e+06
