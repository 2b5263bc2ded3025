name,figure,value
ire_engine,bench_blocked_lane0_records_per_cycle,7
ire_engine,bench_blocked_lane1_records_per_cycle,7
ire_engine,bench_blocked_lane2_records_per_cycle,7
ire_engine,bench_blocked_lane3_records_per_cycle,7
ire_engine,bench_blocked_lane6_records_per_cycle,7
ire_engine,bench_copies_per_cycle,8
ire_engine,bench_cycles,31372
ire_engine,bench_latency_cycles,18
ire_engine,bench_stored_copy_wait_cycles,101
ire_engine,cell_area_um2,11831.2
ire_engine,core_area_um2,225814
ire_engine,die_area_um2,226843
ire_engine,excepted_endpoints,56
ire_engine,exceptions,8
ire_engine,hold_slack_ns,0.00896
ire_engine,max_delays_ns,0.6779
ire_engine,period_ns,0.6779
ire_engine,power_mw,537.849
ire_engine,setup_slack_ns,0.007935
ire_engine,synth_cells,53515
ire_engine,timed_endpoints,71135
ire_engine,wire_length_um,1.18783e+06
ire_slice,bench_blocked_lane0_records_per_cycle,7
ire_slice,bench_blocked_lane1_records_per_cycle,7
ire_slice,bench_blocked_lane2_records_per_cycle,7
ire_slice,bench_blocked_lane3_records_per_cycle,7
ire_slice,bench_blocked_lane6_records_per_cycle,7
ire_slice,bench_copies_per_cycle,8
ire_slice,bench_cycles,31348
ire_slice,bench_latency_cycles,18
ire_slice,bench_mixed_lists0_blocked_records_per_cycle,6.95
ire_slice,bench_mixed_lists0_open_records_per_cycle,7.57
ire_slice,bench_mixed_lists1_blocked_records_per_cycle,6.78
ire_slice,bench_mixed_lists1_open_records_per_cycle,7.22
ire_slice,bench_mixed_lists2_blocked_records_per_cycle,6.94
ire_slice,bench_mixed_lists2_open_records_per_cycle,7.71
ire_slice,bench_mixed_lists3_blocked_records_per_cycle,6.95
ire_slice,bench_mixed_lists3_open_records_per_cycle,7.68
ire_slice,bench_stored_copy_wait_cycles,101
ire_slice,cell_area_um2,15779.9
ire_slice,core_area_um2,41761.5
ire_slice,die_area_um2,42656.5
ire_slice,excepted_endpoints,4
ire_slice,exceptions,6
ire_slice,hold_slack_ns,0.000969
ire_slice,max_delays_ns,10.6779
ire_slice,period_ns,0.6779
ire_slice,power_mw,110.385
ire_slice,setup_slack_ns,0.004737
ire_slice,synth_cells,78043
ire_slice,timed_endpoints,81068
ire_slice,wire_length_um,1.29461e+06
