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
fle_slice,cell_area_um2,5566.57
fle_slice,core_area_um2,21232.7
fle_slice,die_area_um2,21548.6
fle_slice,excepted_endpoints,520
fle_slice,exceptions,10
fle_slice,hold_slack_ns,0.010465
fle_slice,max_delays_ns,11.156
fle_slice,period_ns,1.156
fle_slice,power_mw,75.2495
fle_slice,setup_slack_ns,0.15944
fle_slice,synth_cells,24947
fle_slice,timed_endpoints,37144
fle_slice,wire_length_um,359841
fle_slice-b0,bench_cycles,7512
fle_slice-b0,bench_hit_latency_cycles,10
fle_slice-b0,bench_hot_slice_lookups_per_cycle,1
fle_slice-b0,bench_lookups_per_cycle,1.9972
fle_slice-b0,bench_miss_entries_in_flight,16
fle_slice-b0,bench_other_direction_rate_rs0_held,1
fle_slice-b0,bench_other_direction_rate_rs1_held,1
fle_slice-b0,bench_steady_end_ns,8573.5
fle_slice-b0,bench_steady_start_ns,3949.5
fle_slice-b0,cell_area_um2,5566.57
fle_slice-b0,core_area_um2,21232.7
fle_slice-b0,die_area_um2,21548.6
fle_slice-b0,excepted_endpoints,520
fle_slice-b0,exceptions,10
fle_slice-b0,hold_slack_ns,0.010465
fle_slice-b0,max_delays_ns,11.111
fle_slice-b0,period_ns,1.111
fle_slice-b0,power_mw,76.3825
fle_slice-b0,setup_slack_ns,0.11444
fle_slice-b0,synth_cells,24947
fle_slice-b0,timed_endpoints,37144
fle_slice-b0,wire_length_um,359841
fle_slice-b1,bench_cycles,7512
fle_slice-b1,bench_hit_latency_cycles,10
fle_slice-b1,bench_hot_slice_lookups_per_cycle,1
fle_slice-b1,bench_lookups_per_cycle,1.9972
fle_slice-b1,bench_miss_entries_in_flight,16
fle_slice-b1,bench_other_direction_rate_rs0_held,1
fle_slice-b1,bench_other_direction_rate_rs1_held,1
fle_slice-b1,bench_steady_end_ns,8573.5
fle_slice-b1,bench_steady_start_ns,3949.5
fle_slice-b1,cell_area_um2,5568.67
fle_slice-b1,core_area_um2,21232.7
fle_slice-b1,die_area_um2,21548.6
fle_slice-b1,excepted_endpoints,520
fle_slice-b1,exceptions,10
fle_slice-b1,hold_slack_ns,0.010465
fle_slice-b1,max_delays_ns,11.111
fle_slice-b1,period_ns,1.111
fle_slice-b1,power_mw,76.3826
fle_slice-b1,setup_slack_ns,0.114444
fle_slice-b1,synth_cells,24942
fle_slice-b1,timed_endpoints,37144
fle_slice-b1,wire_length_um,359912
fle_slice-c0,bench_cycles,7512
fle_slice-c0,bench_hit_latency_cycles,10
fle_slice-c0,bench_hot_slice_lookups_per_cycle,1
fle_slice-c0,bench_lookups_per_cycle,1.9972
fle_slice-c0,bench_miss_entries_in_flight,16
fle_slice-c0,bench_other_direction_rate_rs0_held,1
fle_slice-c0,bench_other_direction_rate_rs1_held,1
fle_slice-c0,bench_steady_end_ns,8573.5
fle_slice-c0,bench_steady_start_ns,3949.5
fle_slice-c0,cell_area_um2,5527.37
fle_slice-c0,core_area_um2,21232.7
fle_slice-c0,die_area_um2,21548.6
fle_slice-c0,excepted_endpoints,520
fle_slice-c0,exceptions,10
fle_slice-c0,hold_slack_ns,0.010018
fle_slice-c0,max_delays_ns,11
fle_slice-c0,period_ns,1
fle_slice-c0,power_mw,79.0619
fle_slice-c0,setup_slack_ns,0.030143
fle_slice-c0,synth_cells,24785
fle_slice-c0,timed_endpoints,37144
fle_slice-c0,wire_length_um,354463
fle_top,bench_cycles,7512
fle_top,bench_hit_latency_cycles,10
fle_top,bench_hot_slice_lookups_per_cycle,1
fle_top,bench_lookups_per_cycle,1.9972
fle_top,bench_miss_entries_in_flight,16
fle_top,bench_other_direction_rate_rs0_held,1
fle_top,bench_other_direction_rate_rs1_held,1
fle_top,bench_steady_end_ns,8573.5
fle_top,bench_steady_start_ns,3949.5
fle_top,cell_area_um2,7997.13
fle_top,core_area_um2,148548
fle_top,die_area_um2,150258
fle_top,excepted_endpoints,1149
fle_top,exceptions,15
fle_top,hold_slack_ns,0.008876
fle_top,max_delays_ns,11.156
fle_top,period_ns,1.156
fle_top,power_mw,331.919
fle_top,setup_slack_ns,0.141728
fle_top,synth_cells,32648
fle_top,timed_endpoints,51684
fle_top,wire_length_um,696547
fle_top-b0,bench_cycles,7512
fle_top-b0,bench_hit_latency_cycles,10
fle_top-b0,bench_hot_slice_lookups_per_cycle,1
fle_top-b0,bench_lookups_per_cycle,1.9972
fle_top-b0,bench_miss_entries_in_flight,16
fle_top-b0,bench_other_direction_rate_rs0_held,1
fle_top-b0,bench_other_direction_rate_rs1_held,1
fle_top-b0,bench_steady_end_ns,8573.5
fle_top-b0,bench_steady_start_ns,3949.5
fle_top-b0,cell_area_um2,7997.13
fle_top-b0,core_area_um2,148548
fle_top-b0,die_area_um2,150258
fle_top-b0,excepted_endpoints,1149
fle_top-b0,exceptions,15
fle_top-b0,hold_slack_ns,0.008876
fle_top-b0,max_delays_ns,11.111
fle_top-b0,period_ns,1.111
fle_top-b0,power_mw,337.098
fle_top-b0,setup_slack_ns,0.121478
fle_top-b0,synth_cells,32648
fle_top-b0,timed_endpoints,51684
fle_top-b0,wire_length_um,696547
fle_top-b1,bench_cycles,7512
fle_top-b1,bench_hit_latency_cycles,10
fle_top-b1,bench_hot_slice_lookups_per_cycle,1
fle_top-b1,bench_lookups_per_cycle,1.9972
fle_top-b1,bench_miss_entries_in_flight,16
fle_top-b1,bench_other_direction_rate_rs0_held,1
fle_top-b1,bench_other_direction_rate_rs1_held,1
fle_top-b1,bench_steady_end_ns,8573.5
fle_top-b1,bench_steady_start_ns,3949.5
fle_top-b1,cell_area_um2,7999.23
fle_top-b1,core_area_um2,148548
fle_top-b1,die_area_um2,150258
fle_top-b1,excepted_endpoints,1149
fle_top-b1,exceptions,15
fle_top-b1,hold_slack_ns,0.008876
fle_top-b1,max_delays_ns,11.111
fle_top-b1,period_ns,1.111
fle_top-b1,power_mw,337.098
fle_top-b1,setup_slack_ns,0.121478
fle_top-b1,synth_cells,32691
fle_top-b1,timed_endpoints,51684
fle_top-b1,wire_length_um,696608
fle_top-c0,bench_cycles,7512
fle_top-c0,bench_hit_latency_cycles,10
fle_top-c0,bench_hot_slice_lookups_per_cycle,1
fle_top-c0,bench_lookups_per_cycle,1.9972
fle_top-c0,bench_miss_entries_in_flight,16
fle_top-c0,bench_other_direction_rate_rs0_held,1
fle_top-c0,bench_other_direction_rate_rs1_held,1
fle_top-c0,bench_steady_end_ns,8573.5
fle_top-c0,bench_steady_start_ns,3949.5
fle_top-c0,cell_area_um2,7988.78
fle_top-c0,core_area_um2,148548
fle_top-c0,die_area_um2,150258
fle_top-c0,excepted_endpoints,1149
fle_top-c0,exceptions,15
fle_top-c0,hold_slack_ns,0.005199
fle_top-c0,max_delays_ns,11
fle_top-c0,period_ns,1
fle_top-c0,power_mw,349.794
fle_top-c0,setup_slack_ns,0.100274
fle_top-c0,synth_cells,32669
fle_top-c0,timed_endpoints,51684
fle_top-c0,wire_length_um,700934
