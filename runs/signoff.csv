name,figure,value
consett_sync,bench_search_cycles,444209
consett_sync,bench_search_passes,5008
consett_sync,cell_area_um2,827942
consett_sync,core_area_um2,1.70809e+06
consett_sync,cycles_per_pass,88.6999
consett_sync,die_area_um2,1.80061e+06
consett_sync,excepted_endpoints,4766
consett_sync,exceptions,27
consett_sync,hold_slack_ns,0.024362
consett_sync,max_delays_ns,24
consett_sync,period_ns,7.233
consett_sync,power_mw,76.7446
consett_sync,setup_slack_ns,0.04973
consett_sync,synth_cells,42129
consett_sync,timed_endpoints,30497
consett_sync,wire_length_um,3.17115e+06
