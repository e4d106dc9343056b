name,figure,value
alvar_xdb,bench_ack_latency_cycles,13
alvar_xdb,bench_idle_end_ns,5613
alvar_xdb,bench_idle_start_ns,2441
alvar_xdb,bench_rx_flits_per_1024_cycles,1023
alvar_xdb,bench_tx_flits_per_1024_cycles,1023
alvar_xdb,cell_area_um2,4531.38
alvar_xdb,core_area_um2,60761
alvar_xdb,die_area_um2,62705.7
alvar_xdb,excepted_endpoints,6355
alvar_xdb,exceptions,22
alvar_xdb,hold_slack_ns,0.007705
alvar_xdb,max_delays_ns,5.00415
alvar_xdb,period_ns,1
alvar_xdb,power_mw,123.398
alvar_xdb,setup_slack_ns,0.007703
alvar_xdb,synth_cells,19312
alvar_xdb,timed_endpoints,22038
alvar_xdb,wire_length_um,355016
alvar_xdb_metal,bench_ack_latency_cycles,13
alvar_xdb_metal,bench_idle_end_ns,5613
alvar_xdb_metal,bench_idle_start_ns,2441
alvar_xdb_metal,bench_rx_flits_per_1024_cycles,1023
alvar_xdb_metal,bench_tx_flits_per_1024_cycles,1023
alvar_xdb_metal,cell_area_um2,4512.93
alvar_xdb_metal,core_area_um2,60761
alvar_xdb_metal,die_area_um2,62705.7
alvar_xdb_metal,excepted_endpoints,6353
alvar_xdb_metal,exceptions,22
alvar_xdb_metal,hold_slack_ns,0.011535
alvar_xdb_metal,max_delays_ns,5.04795
alvar_xdb_metal,period_ns,1
alvar_xdb_metal,power_mw,123.616
alvar_xdb_metal,setup_slack_ns,0.023404
alvar_xdb_metal,synth_cells,19387
alvar_xdb_metal,timed_endpoints,22032
alvar_xdb_metal,wire_length_um,358608
xdb_slice,bench_ack_latency_cycles,13
xdb_slice,bench_idle_end_ns,5613
xdb_slice,bench_idle_start_ns,2441
xdb_slice,bench_rx_flits_per_1024_cycles,1023
xdb_slice,bench_tx_flits_per_1024_cycles,1023
xdb_slice,cell_area_um2,2784.94
xdb_slice,core_area_um2,4653.06
xdb_slice,die_area_um2,4806.15
xdb_slice,excepted_endpoints,4842
xdb_slice,exceptions,24
xdb_slice,hold_slack_ns,0.012538
xdb_slice,max_delays_ns,4.61985
xdb_slice,period_ns,1
xdb_slice,power_mw,6.55157
xdb_slice,setup_slack_ns,0.012671
xdb_slice,synth_cells,14795
xdb_slice,timed_endpoints,12134
xdb_slice,wire_length_um,107958
xdb_slice_metal,bench_ack_latency_cycles,13
xdb_slice_metal,bench_idle_end_ns,5613
xdb_slice_metal,bench_idle_start_ns,2441
xdb_slice_metal,bench_rx_flits_per_1024_cycles,1023
xdb_slice_metal,bench_tx_flits_per_1024_cycles,1023
xdb_slice_metal,cell_area_um2,2813.95
xdb_slice_metal,core_area_um2,4653.06
xdb_slice_metal,die_area_um2,4806.15
xdb_slice_metal,excepted_endpoints,4842
xdb_slice_metal,exceptions,24
xdb_slice_metal,hold_slack_ns,0.007613
xdb_slice_metal,max_delays_ns,4.61985
xdb_slice_metal,period_ns,1
xdb_slice_metal,power_mw,6.61029
xdb_slice_metal,setup_slack_ns,0.012297
xdb_slice_metal,synth_cells,15203
xdb_slice_metal,timed_endpoints,12134
xdb_slice_metal,wire_length_um,109571
xdb_slice_metal_trial,bench_ack_latency_cycles,13
xdb_slice_metal_trial,bench_idle_end_ns,5613
xdb_slice_metal_trial,bench_idle_start_ns,2441
xdb_slice_metal_trial,bench_rx_flits_per_1024_cycles,1023
xdb_slice_metal_trial,bench_tx_flits_per_1024_cycles,1023
xdb_slice_metal_trial,cell_area_um2,2769.91
xdb_slice_metal_trial,core_area_um2,4653.06
xdb_slice_metal_trial,die_area_um2,4806.15
xdb_slice_metal_trial,excepted_endpoints,4842
xdb_slice_metal_trial,exceptions,24
xdb_slice_metal_trial,hold_slack_ns,0.009772
xdb_slice_metal_trial,max_delays_ns,4.61985
xdb_slice_metal_trial,period_ns,1
xdb_slice_metal_trial,power_mw,6.47315
xdb_slice_metal_trial,setup_slack_ns,0.009253
xdb_slice_metal_trial,synth_cells,15122
xdb_slice_metal_trial,timed_endpoints,12134
xdb_slice_metal_trial,wire_length_um,108274
