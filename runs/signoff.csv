name,figure,value
fle_slice,bench_cycles,7457
fle_slice,bench_hit_latency_cycles,10
fle_slice,bench_hot_slice_lookups_per_cycle,1
fle_slice,bench_lookups_per_cycle,1.9968
fle_slice,bench_miss_entries_in_flight,16
fle_slice,bench_other_direction_rate_rs0_held,0.998
fle_slice,bench_other_direction_rate_rs1_held,1
fle_slice,bench_steady_end_ns,8511
fle_slice,bench_steady_start_ns,3887.1
fle_slice,cell_area_um2,4965.8
fle_slice,core_area_um2,22612.8
fle_slice,die_area_um2,22938.8
fle_slice,excepted_endpoints,520
fle_slice,exceptions,10
fle_slice,hold_slack_ns,0.011
fle_slice,max_delays_ns,11.156
fle_slice,period_ns,1.156
fle_slice,power_mw,74.3984
fle_slice,setup_slack_ns,0.255621
fle_slice,synth_cells,22675
fle_slice,timed_endpoints,32446
fle_slice,wire_length_um,322913
fle_top,bench_cycles,7457
fle_top,bench_hit_latency_cycles,10
fle_top,bench_hot_slice_lookups_per_cycle,1
fle_top,bench_lookups_per_cycle,1.9968
fle_top,bench_miss_entries_in_flight,16
fle_top,bench_other_direction_rate_rs0_held,0.998
fle_top,bench_other_direction_rate_rs1_held,1
fle_top,bench_steady_end_ns,8511
fle_top,bench_steady_start_ns,3887.1
fle_top,cell_area_um2,7880.69
fle_top,core_area_um2,157255
fle_top,die_area_um2,159026
fle_top,excepted_endpoints,1149
fle_top,exceptions,15
fle_top,hold_slack_ns,0.009995
fle_top,max_delays_ns,11.156
fle_top,period_ns,1.156
fle_top,power_mw,328.758
fle_top,setup_slack_ns,0.093266
fle_top,synth_cells,32293
fle_top,timed_endpoints,51138
fle_top,wire_length_um,713947
