name,figure,value
mannheim_bpu,bench_burst_ready_low,6
mannheim_bpu,bench_fast_latency,3
mannheim_bpu,bench_fewest_lookups_in_4,3
mannheim_bpu,bench_lookup_rate,0.75
mannheim_bpu,bench_tage_latency,4
mannheim_bpu,cell_area_um2,4492.39
mannheim_bpu,core_area_um2,32070.3
mannheim_bpu,die_area_um2,33730.1
mannheim_bpu,excepted_endpoints,0
mannheim_bpu,exceptions,4
mannheim_bpu,hold_slack_ns,0.003199
mannheim_bpu,period_ns,1.176
mannheim_bpu,power_mw,50.4804
mannheim_bpu,setup_slack_ns,0.036052
mannheim_bpu,synth_cells,27275
mannheim_bpu,timed_endpoints,21308
mannheim_bpu,wire_length_um,307095
mannheim_bpu_eco,bench_fast_latency,3
mannheim_bpu_eco,bench_fewest_lookups_in_4,3
mannheim_bpu_eco,bench_lookup_rate,0.75
mannheim_bpu_eco,bench_tage_latency,4
mannheim_bpu_eco,cell_area_um2,4406.09
mannheim_bpu_eco,core_area_um2,32070.3
mannheim_bpu_eco,die_area_um2,33730.1
mannheim_bpu_eco,excepted_endpoints,0
mannheim_bpu_eco,exceptions,4
mannheim_bpu_eco,hold_slack_ns,0.005056
mannheim_bpu_eco,period_ns,1.176
mannheim_bpu_eco,power_mw,50.2346
mannheim_bpu_eco,setup_slack_ns,0.023443
mannheim_bpu_eco,synth_cells,26886
mannheim_bpu_eco,timed_endpoints,20318
mannheim_bpu_eco,wire_length_um,300485
