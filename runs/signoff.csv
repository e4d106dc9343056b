name,figure,value
xdb_slice,bench_ack_latency_cycles,13
xdb_slice,bench_idle_end_ns,5613
xdb_slice,bench_idle_start_ns,2441
xdb_slice,bench_rx_flits_per_1024_cycles,1023
xdb_slice,bench_tx_flits_per_1024_cycles,1023
xdb_slice,cell_area_um2,2812.07
xdb_slice,core_area_um2,4653.06
xdb_slice,die_area_um2,4806.15
xdb_slice,excepted_endpoints,4842
xdb_slice,exceptions,24
xdb_slice,hold_slack_ns,0.01045
xdb_slice,max_delays_ns,4.61985
xdb_slice,period_ns,1
xdb_slice,power_mw,6.44962
xdb_slice,setup_slack_ns,0.014279
xdb_slice,synth_cells,14920
xdb_slice,timed_endpoints,12134
xdb_slice,wire_length_um,103722
