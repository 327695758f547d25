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
fle_slice,cell_area_um2,5519.43
fle_slice,core_area_um2,21232.7
fle_slice,die_area_um2,21548.6
fle_slice,excepted_endpoints,520
fle_slice,exceptions,10
fle_slice,hold_slack_ns,0.009213
fle_slice,max_delays_ns,11.156
fle_slice,period_ns,1.156
fle_slice,power_mw,74.5234
fle_slice,setup_slack_ns,0.149256
fle_slice,synth_cells,24902
fle_slice,timed_endpoints,37144
fle_slice,wire_length_um,365689
fle_slice-b0,bench_cycles,7512
fle_slice-b0,bench_hit_latency_cycles,10
fle_slice-b0,bench_hot_slice_lookups_per_cycle,1
fle_slice-b0,bench_lookups_per_cycle,1.9972
fle_slice-b0,bench_miss_entries_in_flight,16
fle_slice-b0,bench_other_direction_rate_rs0_held,1
fle_slice-b0,bench_other_direction_rate_rs1_held,1
fle_slice-b0,bench_steady_end_ns,8573.5
fle_slice-b0,bench_steady_start_ns,3949.5
fle_slice-b0,cell_area_um2,5548.55
fle_slice-b0,core_area_um2,21232.7
fle_slice-b0,die_area_um2,21548.6
fle_slice-b0,excepted_endpoints,520
fle_slice-b0,exceptions,10
fle_slice-b0,hold_slack_ns,0.013515
fle_slice-b0,max_delays_ns,11.111
fle_slice-b0,period_ns,1.111
fle_slice-b0,power_mw,75.6463
fle_slice-b0,setup_slack_ns,0.10411
fle_slice-b0,synth_cells,24902
fle_slice-b0,timed_endpoints,37144
fle_slice-b0,wire_length_um,366806
fle_slice-b1,bench_cycles,7512
fle_slice-b1,bench_hit_latency_cycles,10
fle_slice-b1,bench_hot_slice_lookups_per_cycle,1
fle_slice-b1,bench_lookups_per_cycle,1.9972
fle_slice-b1,bench_miss_entries_in_flight,16
fle_slice-b1,bench_other_direction_rate_rs0_held,1
fle_slice-b1,bench_other_direction_rate_rs1_held,1
fle_slice-b1,bench_steady_end_ns,8573.5
fle_slice-b1,bench_steady_start_ns,3949.5
fle_slice-b1,cell_area_um2,5550.65
fle_slice-b1,core_area_um2,21232.7
fle_slice-b1,die_area_um2,21548.6
fle_slice-b1,excepted_endpoints,520
fle_slice-b1,exceptions,10
fle_slice-b1,hold_slack_ns,0.013515
fle_slice-b1,max_delays_ns,11.111
fle_slice-b1,period_ns,1.111
fle_slice-b1,power_mw,75.6464
fle_slice-b1,setup_slack_ns,0.10411
fle_slice-b1,synth_cells,25119
fle_slice-b1,timed_endpoints,37144
fle_slice-b1,wire_length_um,366878
fle_slice-c0,bench_cycles,7512
fle_slice-c0,bench_hit_latency_cycles,10
fle_slice-c0,bench_hot_slice_lookups_per_cycle,1
fle_slice-c0,bench_lookups_per_cycle,1.9972
fle_slice-c0,bench_miss_entries_in_flight,16
fle_slice-c0,bench_other_direction_rate_rs0_held,1
fle_slice-c0,bench_other_direction_rate_rs1_held,1
fle_slice-c0,bench_steady_end_ns,8573.5
fle_slice-c0,bench_steady_start_ns,3949.5
fle_slice-c0,cell_area_um2,5526.52
fle_slice-c0,core_area_um2,21232.7
fle_slice-c0,die_area_um2,21548.6
fle_slice-c0,excepted_endpoints,520
fle_slice-c0,exceptions,10
fle_slice-c0,hold_slack_ns,0.010604
fle_slice-c0,max_delays_ns,11
fle_slice-c0,period_ns,1
fle_slice-c0,power_mw,79.1821
fle_slice-c0,setup_slack_ns,0.053182
fle_slice-c0,synth_cells,24753
fle_slice-c0,timed_endpoints,37144
fle_slice-c0,wire_length_um,361929
fle_top,bench_cycles,7512
fle_top,bench_hit_latency_cycles,10
fle_top,bench_hot_slice_lookups_per_cycle,1
fle_top,bench_lookups_per_cycle,1.9972
fle_top,bench_miss_entries_in_flight,16
fle_top,bench_other_direction_rate_rs0_held,1
fle_top,bench_other_direction_rate_rs1_held,1
fle_top,bench_steady_end_ns,8573.5
fle_top,bench_steady_start_ns,3949.5
fle_top,cell_area_um2,7960.51
fle_top,core_area_um2,148548
fle_top,die_area_um2,150258
fle_top,excepted_endpoints,1149
fle_top,exceptions,15
fle_top,hold_slack_ns,0.010309
fle_top,max_delays_ns,11.156
fle_top,period_ns,1.156
fle_top,power_mw,328.991
fle_top,setup_slack_ns,0.117118
fle_top,synth_cells,32595
fle_top,timed_endpoints,51658
fle_top,wire_length_um,695782
fle_top-b0,bench_cycles,7512
fle_top-b0,bench_hit_latency_cycles,10
fle_top-b0,bench_hot_slice_lookups_per_cycle,1
fle_top-b0,bench_lookups_per_cycle,1.9972
fle_top-b0,bench_miss_entries_in_flight,16
fle_top-b0,bench_other_direction_rate_rs0_held,1
fle_top-b0,bench_other_direction_rate_rs1_held,1
fle_top-b0,bench_steady_end_ns,8573.5
fle_top-b0,bench_steady_start_ns,3949.5
fle_top-b0,cell_area_um2,7960.51
fle_top-b0,core_area_um2,148548
fle_top-b0,die_area_um2,150258
fle_top-b0,excepted_endpoints,1149
fle_top-b0,exceptions,15
fle_top-b0,hold_slack_ns,0.010309
fle_top-b0,max_delays_ns,11.111
fle_top-b0,period_ns,1.111
fle_top-b0,power_mw,334.131
fle_top-b0,setup_slack_ns,0.096868
fle_top-b0,synth_cells,32595
fle_top-b0,timed_endpoints,51658
fle_top-b0,wire_length_um,695782
fle_top-b1,bench_cycles,7512
fle_top-b1,bench_hit_latency_cycles,10
fle_top-b1,bench_hot_slice_lookups_per_cycle,1
fle_top-b1,bench_lookups_per_cycle,1.9972
fle_top-b1,bench_miss_entries_in_flight,16
fle_top-b1,bench_other_direction_rate_rs0_held,1
fle_top-b1,bench_other_direction_rate_rs1_held,1
fle_top-b1,bench_steady_end_ns,8573.5
fle_top-b1,bench_steady_start_ns,3949.5
fle_top-b1,cell_area_um2,7962.6
fle_top-b1,core_area_um2,148548
fle_top-b1,die_area_um2,150258
fle_top-b1,excepted_endpoints,1149
fle_top-b1,exceptions,15
fle_top-b1,hold_slack_ns,0.010309
fle_top-b1,max_delays_ns,11.111
fle_top-b1,period_ns,1.111
fle_top-b1,power_mw,334.131
fle_top-b1,setup_slack_ns,0.09721
fle_top-b1,synth_cells,32669
fle_top-b1,timed_endpoints,51658
fle_top-b1,wire_length_um,695841
fle_top-c0,bench_cycles,7512
fle_top-c0,bench_hit_latency_cycles,10
fle_top-c0,bench_hot_slice_lookups_per_cycle,1
fle_top-c0,bench_lookups_per_cycle,1.9972
fle_top-c0,bench_miss_entries_in_flight,16
fle_top-c0,bench_other_direction_rate_rs0_held,1
fle_top-c0,bench_other_direction_rate_rs1_held,1
fle_top-c0,bench_steady_end_ns,8573.5
fle_top-c0,bench_steady_start_ns,3949.5
fle_top-c0,cell_area_um2,8064.48
fle_top-c0,core_area_um2,148548
fle_top-c0,die_area_um2,150258
fle_top-c0,excepted_endpoints,1149
fle_top-c0,exceptions,15
fle_top-c0,hold_slack_ns,0.008579
fle_top-c0,max_delays_ns,11
fle_top-c0,period_ns,1
fle_top-c0,power_mw,350.37
fle_top-c0,setup_slack_ns,0.08481
fle_top-c0,synth_cells,32716
fle_top-c0,timed_endpoints,51658
fle_top-c0,wire_length_um,683490
