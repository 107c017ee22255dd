name,figure,value
texture_bank,bench_cycles,96202
texture_bank,bench_lines_per_cycle,3.317
texture_bank,bench_lines_per_cycle_footprint,2.303
texture_bank,bench_lines_per_cycle_random,2.78
texture_bank,bench_max_hit_latency,11
texture_bank,cell_area_um2,3605.82
texture_bank,core_area_um2,14173.2
texture_bank,die_area_um2,14250.6
texture_bank,excepted_endpoints,0
texture_bank,exceptions,2
texture_bank,hold_slack_ns,0.010721
texture_bank,period_ns,0.69
texture_bank,power_mw,57.3025
texture_bank,setup_slack_ns,0.014459
texture_bank,synth_cells,21308
texture_bank,timed_endpoints,17646
texture_bank,wire_length_um,240361
texture_cache,bench_cycles,96202
texture_cache,bench_lines_per_cycle,3.317
texture_cache,bench_lines_per_cycle_footprint,2.303
texture_cache,bench_lines_per_cycle_random,2.78
texture_cache,bench_max_hit_latency,11
texture_cache,cell_area_um2,12111.6
texture_cache,core_area_um2,242802
texture_cache,die_area_um2,244135
texture_cache,excepted_endpoints,360
texture_cache,exceptions,16
texture_cache,hold_slack_ns,0.004196
texture_cache,max_delays_ns,0.69
texture_cache,period_ns,0.69
texture_cache,power_mw,546.318
texture_cache,setup_slack_ns,0.001398
texture_cache,synth_cells,38575
texture_cache,timed_endpoints,65590
texture_cache,wire_length_um,2.73961e+06
