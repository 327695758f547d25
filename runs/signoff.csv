name,figure,value
fle_slice,bench_cycles,7512
fle_slice,bench_hit_latency_cycles,10
fle_slice,bench_hot_slice_lookups_per_cycle,1
fle_slice,bench_lookups_per_cycle,1.9972
fle_slice,bench_miss_entries_in_flight,16
fle_slice,bench_other_direction_rate_rs0_held,1
fle_slice,bench_other_direction_rate_rs1_held,1
fle_slice,bench_steady_end_ns,8573.5
fle_slice,bench_steady_start_ns,3949.5
fle_slice,cell_area_um2,5585.83
fle_slice,core_area_um2,22612.8
fle_slice,die_area_um2,22938.8
fle_slice,excepted_endpoints,520
fle_slice,exceptions,10
fle_slice,hold_slack_ns,0.011578
fle_slice,max_delays_ns,11.156
fle_slice,period_ns,1.156
fle_slice,power_mw,74.8371
fle_slice,setup_slack_ns,0.202846
fle_slice,synth_cells,24902
fle_slice,timed_endpoints,37144
fle_slice,wire_length_um,380123
fle_slice-b0,bench_cycles,7512
fle_slice-b0,bench_hit_latency_cycles,10
fle_slice-b0,bench_hot_slice_lookups_per_cycle,1
fle_slice-b0,bench_lookups_per_cycle,1.9972
fle_slice-b0,bench_miss_entries_in_flight,16
fle_slice-b0,bench_other_direction_rate_rs0_held,1
fle_slice-b0,bench_other_direction_rate_rs1_held,1
fle_slice-b0,bench_steady_end_ns,8573.5
fle_slice-b0,bench_steady_start_ns,3949.5
fle_slice-b0,cell_area_um2,5585.83
fle_slice-b0,core_area_um2,22612.8
fle_slice-b0,die_area_um2,22938.8
fle_slice-b0,excepted_endpoints,520
fle_slice-b0,exceptions,10
fle_slice-b0,hold_slack_ns,0.011578
fle_slice-b0,max_delays_ns,11.111
fle_slice-b0,period_ns,1.111
fle_slice-b0,power_mw,75.9537
fle_slice-b0,setup_slack_ns,0.157846
fle_slice-b0,synth_cells,24902
fle_slice-b0,timed_endpoints,37144
fle_slice-b0,wire_length_um,380123
fle_top,bench_cycles,7512
fle_top,bench_hit_latency_cycles,10
fle_top,bench_hot_slice_lookups_per_cycle,1
fle_top,bench_lookups_per_cycle,1.9972
fle_top,bench_miss_entries_in_flight,16
fle_top,bench_other_direction_rate_rs0_held,1
fle_top,bench_other_direction_rate_rs1_held,1
fle_top,bench_steady_end_ns,8573.5
fle_top,bench_steady_start_ns,3949.5
fle_top,cell_area_um2,8004.86
fle_top,core_area_um2,157255
fle_top,die_area_um2,159026
fle_top,excepted_endpoints,1149
fle_top,exceptions,15
fle_top,hold_slack_ns,0.010919
fle_top,max_delays_ns,11.156
fle_top,period_ns,1.156
fle_top,power_mw,330.408
fle_top,setup_slack_ns,0.113946
fle_top,synth_cells,32581
fle_top,timed_endpoints,51658
fle_top,wire_length_um,704552
fle_top-b0,bench_cycles,7512
fle_top-b0,bench_hit_latency_cycles,10
fle_top-b0,bench_hot_slice_lookups_per_cycle,1
fle_top-b0,bench_lookups_per_cycle,1.9972
fle_top-b0,bench_miss_entries_in_flight,16
fle_top-b0,bench_other_direction_rate_rs0_held,1
fle_top-b0,bench_other_direction_rate_rs1_held,1
fle_top-b0,bench_steady_end_ns,8573.5
fle_top-b0,bench_steady_start_ns,3949.5
fle_top-b0,cell_area_um2,8004.86
fle_top-b0,core_area_um2,157255
fle_top-b0,die_area_um2,159026
fle_top-b0,excepted_endpoints,1149
fle_top-b0,exceptions,15
fle_top-b0,hold_slack_ns,0.010919
fle_top-b0,max_delays_ns,11.111
fle_top-b0,period_ns,1.111
fle_top-b0,power_mw,335.523
fle_top-b0,setup_slack_ns,0.093696
fle_top-b0,synth_cells,32581
fle_top-b0,timed_endpoints,51658
fle_top-b0,wire_length_um,704552
