name,figure,value
rainier_mei,bench_accum_cycles_per_word,1
rainier_mei,bench_iteration_cycles,772
rainier_mei,bench_iteration_passes_checked,71
rainier_mei,bench_jrow_latency_cycles,60
rainier_mei,bench_lanes,2
rainier_mei,bench_latency_passes_checked,75
rainier_mei,cell_area_um2,2.9359e+06
rainier_mei,core_area_um2,6.54356e+06
rainier_mei,die_area_um2,6.65625e+06
rainier_mei,excepted_endpoints,19232
rainier_mei,exceptions,24
rainier_mei,hold_slack_ns,0.08034
rainier_mei,iteration_cycles_over_target,-28
rainier_mei,max_delays_ns,32.333
rainier_mei,period_ns,8.333
rainier_mei,power_mw,49.6624
rainier_mei,setup_slack_ns,0.664893
rainier_mei,synth_cells,154792
rainier_mei,timed_endpoints,148034
rainier_mei,wire_length_um,1.17961e+07
