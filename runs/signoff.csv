name,figure,value
ric_lane,bench_port_latency_rif_cycles,3
ric_lane,cell_area_um2,4650.64
ric_lane,core_area_um2,7766.82
ric_lane,die_area_um2,8344.89
ric_lane,excepted_endpoints,0
ric_lane,exceptions,4
ric_lane,hold_slack_ns,0.00661
ric_lane,period_ns,1.01725
ric_lane,power_mw,7.14052
ric_lane,setup_slack_ns,0.075362
ric_lane,synth_cells,27449
ric_lane,timed_endpoints,13068
ric_lane,wire_length_um,157531
ric_top,bench_core_cycles_per_gain_update,64
ric_top,bench_core_cycles_per_sample,8
ric_top,bench_port_latency_rif_cycles,3
ric_top,bench_port_latency_spread_rif_cycles,0
ric_top,cell_area_um2,15741.3
ric_top,core_area_um2,126117
ric_top,die_area_um2,127678
ric_top,excepted_endpoints,274
ric_top,exceptions,13
ric_top,hold_slack_ns,0.004907
ric_top,max_delays_ns,3.2845
ric_top,period_ns,1.01725
ric_top,power_mw,209.3
ric_top,setup_slack_ns,0.017212
ric_top,synth_cells,99865
ric_top,timed_endpoints,62594
ric_top,wire_length_um,959941
