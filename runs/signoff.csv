name,figure,value
l15_icache,bench_cycles,7118
l15_icache,bench_fill_bytes_per_cycle,128
l15_icache,bench_fill_bytes_per_cycle_contention,98.7
l15_icache,bench_hit_latency_cycles,6
l15_icache,bench_power_window_end_ns,4697
l15_icache,bench_power_window_start_ns,2697
l15_icache,cell_area_um2,10724.9
l15_icache,core_area_um2,43856.2
l15_icache,die_area_um2,45794.6
l15_icache,excepted_endpoints,166
l15_icache,exceptions,12
l15_icache,hold_slack_ns,0.006981
l15_icache,max_delays_ns,1
l15_icache,period_ns,1
l15_icache,power_mw,86.5611
l15_icache,setup_slack_ns,-0.010971
l15_icache,synth_cells,52850
l15_icache,timed_endpoints,92319
l15_icache,wire_length_um,1.02377e+06
