name,figure,value
fme_tile,bench_cycles,36030
fme_tile,bench_dims_per_cycle,27.46
fme_tile,bench_dims_per_cycle_noabort,26.3
fme_tile,bench_dims_per_cycle_noabort_span_cycles,32026
fme_tile,bench_dims_per_cycle_span_cycles,30678
fme_tile,bench_thru_latency_cycles,3
fme_tile,cell_area_um2,4284.14
fme_tile,core_area_um2,18678.4
fme_tile,die_area_um2,19278.3
fme_tile,excepted_endpoints,0
fme_tile,exceptions,4
fme_tile,hold_slack_ns,0.010012
fme_tile,period_ns,1.25
fme_tile,power_mw,43.0183
fme_tile,setup_slack_ns,0.285172
fme_tile,synth_cells,27549
fme_tile,timed_endpoints,21184
fme_tile,wire_length_um,282090
fme_top,bench_cycles,36030
fme_top,bench_dims_per_cycle,27.46
fme_top,bench_dims_per_cycle_noabort,26.3
fme_top,bench_dims_per_cycle_noabort_span_cycles,32026
fme_top,bench_dims_per_cycle_span_cycles,30678
fme_top,bench_thru_latency_cycles,3
fme_top,cell_area_um2,7057.23
fme_top,core_area_um2,224854
fme_top,die_area_um2,227050
fme_top,excepted_endpoints,438
fme_top,exceptions,11
fme_top,hold_slack_ns,0.004662
fme_top,max_delays_ns,1.25
fme_top,period_ns,1.25
fme_top,power_mw,361.867
fme_top,setup_slack_ns,0.006892
fme_top,synth_cells,28145
fme_top,timed_endpoints,35907
fme_top,wire_length_um,1.12167e+06
