name,figure,value
texture_bank,bench_cycles,96204
texture_bank,bench_lines_per_cycle,3.31
texture_bank,bench_lines_per_cycle_footprint,2.29
texture_bank,bench_lines_per_cycle_random,2.767
texture_bank,bench_max_hit_latency,11
texture_bank,cell_area_um2,3570.9
texture_bank,core_area_um2,14173.2
texture_bank,die_area_um2,14250.6
texture_bank,excepted_endpoints,0
texture_bank,exceptions,2
texture_bank,hold_slack_ns,0.010591
texture_bank,period_ns,0.69
texture_bank,power_mw,56.9646
texture_bank,setup_slack_ns,0.012219
texture_bank,synth_cells,21054
texture_bank,timed_endpoints,17646
texture_bank,wire_length_um,236938
texture_cache,bench_cycles,96204
texture_cache,bench_lines_per_cycle,3.31
texture_cache,bench_lines_per_cycle_footprint,2.29
texture_cache,bench_lines_per_cycle_random,2.767
texture_cache,bench_max_hit_latency,11
texture_cache,cell_area_um2,11530.7
texture_cache,core_area_um2,242802
texture_cache,die_area_um2,244135
texture_cache,excepted_endpoints,360
texture_cache,exceptions,16
texture_cache,hold_slack_ns,0.005203
texture_cache,max_delays_ns,0.69
texture_cache,period_ns,0.69
texture_cache,power_mw,540.723
texture_cache,setup_slack_ns,0.0021
texture_cache,synth_cells,37777
texture_cache,timed_endpoints,64630
texture_cache,wire_length_um,2.70466e+06
