name,figure,value
xtc_lane,bench_shot_latency_cycles,19
xtc_lane,bench_vector_cycles,25.5
xtc_lane,cell_area_um2,5199.58
xtc_lane,core_area_um2,8772.49
xtc_lane,die_area_um2,8985.25
xtc_lane,excepted_endpoints,4260
xtc_lane,exceptions,9
xtc_lane,hold_slack_ns,0.00884
xtc_lane,max_delays_ns,0.9412
xtc_lane,period_ns,0.9412
xtc_lane,power_mw,5.01744
xtc_lane,setup_slack_ns,0.014121
xtc_lane,synth_cells,34913
xtc_lane,timed_endpoints,18572
xtc_lane,wire_length_um,167418
xtc_top,bench_shot_latency_cycles,19
xtc_top,bench_vector_cycles,25.5
xtc_top,cell_area_um2,5833.62
xtc_top,core_area_um2,142802
xtc_top,die_area_um2,144657
xtc_top,excepted_endpoints,20
xtc_top,exceptions,10
xtc_top,hold_slack_ns,0.008673
xtc_top,max_delays_ns,0.9412
xtc_top,period_ns,0.9412
xtc_top,power_mw,172.674
xtc_top,setup_slack_ns,0.058249
xtc_top,synth_cells,34725
xtc_top,timed_endpoints,37104
xtc_top,wire_length_um,425186
