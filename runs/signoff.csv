name,figure,value
matelasse,bench_cycles_per_sample,8
matelasse,bench_latency_cycles,20
matelasse,bench_power_from_ns,25380.8
matelasse,bench_power_to_ns,41040.8
matelasse,bench_swap_cycles,10
matelasse,bench_taps_per_sample,32
matelasse,cell_area_um2,4346.2
matelasse,core_area_um2,10386.9
matelasse,die_area_um2,11304.3
matelasse,excepted_endpoints,348
matelasse,exceptions,10
matelasse,hold_slack_ns,0.006973
matelasse,max_delays_ns,10.8889
matelasse,period_ns,0.8889
matelasse,power_mw,59.4589
matelasse,setup_slack_ns,0.108076
matelasse,synth_cells,23379
matelasse,timed_endpoints,21266
matelasse,wire_length_um,135384
matelasse-eco,bench_cycles_per_sample,8
matelasse-eco,bench_latency_cycles,20
matelasse-eco,bench_power_from_ns,25380.8
matelasse-eco,bench_power_to_ns,41040.8
matelasse-eco,bench_swap_cycles,10
matelasse-eco,bench_taps_per_sample,32
matelasse-eco,cell_area_um2,4729.13
matelasse-eco,core_area_um2,10866.3
matelasse-eco,die_area_um2,11804.3
matelasse-eco,excepted_endpoints,348
matelasse-eco,exceptions,10
matelasse-eco,hold_slack_ns,0.006497
matelasse-eco,max_delays_ns,10.8889
matelasse-eco,period_ns,0.8889
matelasse-eco,power_mw,61.8421
matelasse-eco,setup_slack_ns,0.027247
matelasse-eco,synth_cells,24101
matelasse-eco,timed_endpoints,24364
matelasse-eco,wire_length_um,141322
matelasse_1g25,bench_cycles_per_sample,8
matelasse_1g25,bench_latency_cycles,20
matelasse_1g25,bench_power_from_ns,25380.8
matelasse_1g25,bench_power_to_ns,41040.8
matelasse_1g25,bench_swap_cycles,10
matelasse_1g25,bench_taps_per_sample,32
matelasse_1g25,cell_area_um2,4346.2
matelasse_1g25,core_area_um2,10386.9
matelasse_1g25,die_area_um2,11304.3
matelasse_1g25,excepted_endpoints,348
matelasse_1g25,exceptions,10
matelasse_1g25,hold_slack_ns,0.006973
matelasse_1g25,max_delays_ns,10.8
matelasse_1g25,period_ns,0.8
matelasse_1g25,power_mw,62.8026
matelasse_1g25,setup_slack_ns,0.019176
matelasse_1g25,synth_cells,23379
matelasse_1g25,timed_endpoints,21266
matelasse_1g25,wire_length_um,135384
matelasse_h512,bench_cycles_per_sample,8
matelasse_h512,bench_latency_cycles,20
matelasse_h512,bench_path_delay_ns,3270.4
matelasse_h512,bench_power_from_ns,25290.8
matelasse_h512,bench_power_to_ns,39390.8
matelasse_h512,bench_swap_cycles,10
matelasse_h512,bench_taps_per_sample,32
matelasse_h512,cell_area_um2,4514.52
matelasse_h512,core_area_um2,11963.6
matelasse_h512,die_area_um2,12946.6
matelasse_h512,excepted_endpoints,348
matelasse_h512,exceptions,10
matelasse_h512,hold_slack_ns,0.006996
matelasse_h512,max_delays_ns,10.8
matelasse_h512,period_ns,0.8
matelasse_h512,power_mw,67.6748
matelasse_h512,setup_slack_ns,0.022329
matelasse_h512,synth_cells,24127
matelasse_h512,timed_endpoints,22004
matelasse_h512,wire_length_um,145719
