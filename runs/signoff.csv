name,figure,value
matelasse,bench_cycles_per_sample,8
matelasse,bench_latency_cycles,20
matelasse,bench_power_from_ns,25200.8
matelasse,bench_power_to_ns,40860.8
matelasse,bench_swap_cycles,10
matelasse,bench_taps_per_sample,32
matelasse,cell_area_um2,4700.5
matelasse,core_area_um2,11134.5
matelasse,die_area_um2,12083.8
matelasse,excepted_endpoints,348
matelasse,exceptions,10
matelasse,hold_slack_ns,0.008266
matelasse,max_delays_ns,10.8889
matelasse,period_ns,0.8889
matelasse,power_mw,44.3684
matelasse,setup_slack_ns,0.027557
matelasse,synth_cells,24981
matelasse,timed_endpoints,25154
matelasse,wire_length_um,135736
