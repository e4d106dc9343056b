name,figure,value
alvar_xdb,bench_ack_latency_cycles,13
alvar_xdb,bench_idle_end_ns,5613
alvar_xdb,bench_idle_start_ns,2441
alvar_xdb,bench_rx_flits_per_1024_cycles,1023
alvar_xdb,bench_tx_flits_per_1024_cycles,1023
alvar_xdb,cell_area_um2,5101.05
alvar_xdb,core_area_um2,61593.4
alvar_xdb,die_area_um2,63541.7
alvar_xdb,excepted_endpoints,6357
alvar_xdb,exceptions,22
alvar_xdb,hold_slack_ns,0.009092
alvar_xdb,max_delays_ns,5.00715
alvar_xdb,period_ns,1
alvar_xdb,power_mw,124.586
alvar_xdb,setup_slack_ns,0.005935
alvar_xdb,synth_cells,20889
alvar_xdb,timed_endpoints,22044
alvar_xdb,wire_length_um,362944
xdb_slice,bench_ack_latency_cycles,13
xdb_slice,bench_idle_end_ns,5613
xdb_slice,bench_idle_start_ns,2441
xdb_slice,bench_rx_flits_per_1024_cycles,1023
xdb_slice,bench_tx_flits_per_1024_cycles,1023
xdb_slice,cell_area_um2,2830.11
xdb_slice,core_area_um2,4653.06
xdb_slice,die_area_um2,4806.15
xdb_slice,excepted_endpoints,4842
xdb_slice,exceptions,24
xdb_slice,hold_slack_ns,0.011287
xdb_slice,max_delays_ns,4.61985
xdb_slice,period_ns,1
xdb_slice,power_mw,6.46132
xdb_slice,setup_slack_ns,0.013356
xdb_slice,synth_cells,14920
xdb_slice,timed_endpoints,12134
xdb_slice,wire_length_um,103677
