name,figure,value
srm_lane,bench_cycles,6947
srm_lane,bench_idle_latency_cycles,15
srm_lane,bench_sack_lost_cycles,0
srm_lane,bench_stream_end_ns,8290
srm_lane,bench_stream_start_ns,2197
srm_lane,cell_area_um2,2006.47
srm_lane,core_area_um2,3605.2
srm_lane,die_area_um2,10103.4
srm_lane,excepted_endpoints,0
srm_lane,exceptions,2
srm_lane,hold_slack_ns,0.009578
srm_lane,period_ns,1.2195
srm_lane,power_mw,22.7551
srm_lane,setup_slack_ns,0.097824
srm_lane,synth_cells,11296
srm_lane,timed_endpoints,9782
srm_lane,wire_length_um,166941
srm_lane_b0,bench_cycles,6947
srm_lane_b0,bench_idle_latency_cycles,15
srm_lane_b0,bench_sack_lost_cycles,0
srm_lane_b0,bench_stream_end_ns,7991
srm_lane_b0,bench_stream_start_ns,2118
srm_lane_b0,cell_area_um2,2006.47
srm_lane_b0,core_area_um2,3605.2
srm_lane_b0,die_area_um2,10103.4
srm_lane_b0,excepted_endpoints,0
srm_lane_b0,exceptions,2
srm_lane_b0,hold_slack_ns,0.009578
srm_lane_b0,period_ns,1.1765
srm_lane_b0,power_mw,23.1373
srm_lane_b0,setup_slack_ns,0.07502
srm_lane_b0,synth_cells,11296
srm_lane_b0,timed_endpoints,9782
srm_lane_b0,wire_length_um,166941
srm_lane_c0,bench_cycles,6947
srm_lane_c0,bench_idle_latency_cycles,15
srm_lane_c0,bench_sack_lost_cycles,0
srm_lane_c0,bench_stream_end_ns,7352
srm_lane_c0,bench_stream_start_ns,1949
srm_lane_c0,cell_area_um2,2006.47
srm_lane_c0,core_area_um2,3605.2
srm_lane_c0,die_area_um2,10103.4
srm_lane_c0,excepted_endpoints,0
srm_lane_c0,exceptions,2
srm_lane_c0,hold_slack_ns,0.009578
srm_lane_c0,period_ns,1.0811
srm_lane_c0,power_mw,24.0595
srm_lane_c0,setup_slack_ns,0.008226
srm_lane_c0,synth_cells,11296
srm_lane_c0,timed_endpoints,9782
srm_lane_c0,wire_length_um,166941
srm_lane_d0,bench_cycles,6963
srm_lane_d0,bench_idle_latency_cycles,15
srm_lane_d0,bench_sack_lost_cycles,0
srm_lane_d0,bench_stream_end_ns,7361
srm_lane_d0,bench_stream_start_ns,1957
srm_lane_d0,cell_area_um2,2022.8
srm_lane_d0,core_area_um2,3605.2
srm_lane_d0,die_area_um2,10103.4
srm_lane_d0,excepted_endpoints,0
srm_lane_d0,exceptions,2
srm_lane_d0,hold_slack_ns,0.009578
srm_lane_d0,period_ns,1.0811
srm_lane_d0,power_mw,24.0576
srm_lane_d0,setup_slack_ns,0.008226
srm_lane_d0,synth_cells,11296
srm_lane_d0,timed_endpoints,9782
srm_lane_d0,wire_length_um,167006
srm_lane_e0,bench_cycles,6971
srm_lane_e0,bench_idle_latency_cycles,15
srm_lane_e0,bench_lane_rate_pairs,1
srm_lane_e0,bench_lane_rate_single,1
srm_lane_e0,bench_lane_rate_split,0.512
srm_lane_e0,bench_sack_lost_cycles,0
srm_lane_e0,bench_stream_end_ns,7361
srm_lane_e0,bench_stream_start_ns,1957
srm_lane_e0,cell_area_um2,2446.71
srm_lane_e0,core_area_um2,3605.2
srm_lane_e0,die_area_um2,10103.4
srm_lane_e0,excepted_endpoints,0
srm_lane_e0,exceptions,2
srm_lane_e0,hold_slack_ns,0.01043
srm_lane_e0,period_ns,1.0811
srm_lane_e0,power_mw,16.3222
srm_lane_e0,setup_slack_ns,0.073284
srm_lane_e0,synth_cells,13531
srm_lane_e0,timed_endpoints,11934
srm_lane_e0,wire_length_um,187225
srm_lane_queue,bench_cycles,6971
srm_lane_queue,bench_idle_latency_cycles,15
srm_lane_queue,bench_lane_rate_pairs,1
srm_lane_queue,bench_lane_rate_single,1
srm_lane_queue,bench_lane_rate_split,0.512
srm_lane_queue,bench_sack_lost_cycles,0
srm_lane_queue,bench_stream_end_ns,7361
srm_lane_queue,bench_stream_start_ns,1957
srm_lane_queue,cell_area_um2,2448.8
srm_lane_queue,core_area_um2,3605.2
srm_lane_queue,die_area_um2,10103.4
srm_lane_queue,excepted_endpoints,0
srm_lane_queue,exceptions,2
srm_lane_queue,hold_slack_ns,0.008344
srm_lane_queue,period_ns,1.0811
srm_lane_queue,power_mw,24.119
srm_lane_queue,setup_slack_ns,0.073668
srm_lane_queue,synth_cells,13514
srm_lane_queue,timed_endpoints,11926
srm_lane_queue,wire_length_um,190019
srm_top,bench_cycles,6947
srm_top,bench_idle_latency_cycles,15
srm_top,bench_sack_lost_cycles,0
srm_top,bench_stream_end_ns,8290
srm_top,bench_stream_start_ns,2197
srm_top,cell_area_um2,2508.04
srm_top,core_area_um2,72690.8
srm_top,die_area_um2,74000
srm_top,excepted_endpoints,0
srm_top,exceptions,2
srm_top,hold_slack_ns,0.008132
srm_top,period_ns,1.2195
srm_top,power_mw,134.12
srm_top,setup_slack_ns,0.134928
srm_top,synth_cells,9361
srm_top,timed_endpoints,19536
srm_top,wire_length_um,148271
srm_top_b0,bench_cycles,6947
srm_top_b0,bench_idle_latency_cycles,15
srm_top_b0,bench_sack_lost_cycles,0
srm_top_b0,bench_stream_end_ns,7991
srm_top_b0,bench_stream_start_ns,2118
srm_top_b0,cell_area_um2,2508.04
srm_top_b0,core_area_um2,72690.8
srm_top_b0,die_area_um2,74000
srm_top_b0,excepted_endpoints,0
srm_top_b0,exceptions,2
srm_top_b0,hold_slack_ns,0.008132
srm_top_b0,period_ns,1.1765
srm_top_b0,power_mw,136.585
srm_top_b0,setup_slack_ns,0.119878
srm_top_b0,synth_cells,9361
srm_top_b0,timed_endpoints,19536
srm_top_b0,wire_length_um,148271
srm_top_b0_queue,bench_cycles,6947
srm_top_b0_queue,bench_idle_latency_cycles,15
srm_top_b0_queue,bench_lane_rate_pairs,1
srm_top_b0_queue,bench_lane_rate_single,1
srm_top_b0_queue,bench_lane_rate_split,0.512
srm_top_b0_queue,bench_sack_lost_cycles,0
srm_top_b0_queue,bench_stream_end_ns,7991
srm_top_b0_queue,bench_stream_start_ns,2118
srm_top_b0_queue,cell_area_um2,2508.04
srm_top_b0_queue,core_area_um2,72690.8
srm_top_b0_queue,die_area_um2,74000
srm_top_b0_queue,excepted_endpoints,0
srm_top_b0_queue,exceptions,2
srm_top_b0_queue,hold_slack_ns,0.008132
srm_top_b0_queue,period_ns,1.1765
srm_top_b0_queue,power_mw,140.498
srm_top_b0_queue,setup_slack_ns,0.119878
srm_top_b0_queue,synth_cells,9361
srm_top_b0_queue,timed_endpoints,19536
srm_top_b0_queue,wire_length_um,148271
srm_top_c0,bench_cycles,6947
srm_top_c0,bench_idle_latency_cycles,15
srm_top_c0,bench_sack_lost_cycles,0
srm_top_c0,bench_stream_end_ns,7352
srm_top_c0,bench_stream_start_ns,1949
srm_top_c0,cell_area_um2,2508.04
srm_top_c0,core_area_um2,72690.8
srm_top_c0,die_area_um2,74000
srm_top_c0,excepted_endpoints,0
srm_top_c0,exceptions,2
srm_top_c0,hold_slack_ns,0.008132
srm_top_c0,period_ns,1.0811
srm_top_c0,power_mw,142.509
srm_top_c0,setup_slack_ns,0.054934
srm_top_c0,synth_cells,9361
srm_top_c0,timed_endpoints,19536
srm_top_c0,wire_length_um,148271
srm_top_c0_queue,bench_cycles,6947
srm_top_c0_queue,bench_idle_latency_cycles,15
srm_top_c0_queue,bench_lane_rate_pairs,1
srm_top_c0_queue,bench_lane_rate_single,1
srm_top_c0_queue,bench_lane_rate_split,0.512
srm_top_c0_queue,bench_sack_lost_cycles,0
srm_top_c0_queue,bench_stream_end_ns,7352
srm_top_c0_queue,bench_stream_start_ns,1949
srm_top_c0_queue,cell_area_um2,2508.04
srm_top_c0_queue,core_area_um2,72690.8
srm_top_c0_queue,die_area_um2,74000
srm_top_c0_queue,excepted_endpoints,0
srm_top_c0_queue,exceptions,2
srm_top_c0_queue,hold_slack_ns,0.008132
srm_top_c0_queue,period_ns,1.0811
srm_top_c0_queue,power_mw,142.742
srm_top_c0_queue,setup_slack_ns,0.054934
srm_top_c0_queue,synth_cells,9361
srm_top_c0_queue,timed_endpoints,19536
srm_top_c0_queue,wire_length_um,148271
srm_top_d0,bench_cycles,6963
srm_top_d0,bench_idle_latency_cycles,15
srm_top_d0,bench_sack_lost_cycles,0
srm_top_d0,bench_stream_end_ns,7361
srm_top_d0,bench_stream_start_ns,1957
srm_top_d0,cell_area_um2,2541.8
srm_top_d0,core_area_um2,72690.8
srm_top_d0,die_area_um2,74000
srm_top_d0,excepted_endpoints,0
srm_top_d0,exceptions,2
srm_top_d0,hold_slack_ns,0.007923
srm_top_d0,period_ns,1.0811
srm_top_d0,power_mw,142.582
srm_top_d0,setup_slack_ns,0.02911
srm_top_d0,synth_cells,9414
srm_top_d0,timed_endpoints,19636
srm_top_d0,wire_length_um,152252
srm_top_d0_queue,bench_cycles,6963
srm_top_d0_queue,bench_idle_latency_cycles,15
srm_top_d0_queue,bench_lane_rate_pairs,1
srm_top_d0_queue,bench_lane_rate_single,1
srm_top_d0_queue,bench_lane_rate_split,0.512
srm_top_d0_queue,bench_sack_lost_cycles,0
srm_top_d0_queue,bench_stream_end_ns,7361
srm_top_d0_queue,bench_stream_start_ns,1957
srm_top_d0_queue,cell_area_um2,2541.8
srm_top_d0_queue,core_area_um2,72690.8
srm_top_d0_queue,die_area_um2,74000
srm_top_d0_queue,excepted_endpoints,0
srm_top_d0_queue,exceptions,2
srm_top_d0_queue,hold_slack_ns,0.007923
srm_top_d0_queue,period_ns,1.0811
srm_top_d0_queue,power_mw,142.812
srm_top_d0_queue,setup_slack_ns,0.02911
srm_top_d0_queue,synth_cells,9414
srm_top_d0_queue,timed_endpoints,19636
srm_top_d0_queue,wire_length_um,152252
srm_top_d1,bench_cycles,6971
srm_top_d1,bench_idle_latency_cycles,15
srm_top_d1,bench_sack_lost_cycles,0
srm_top_d1,bench_stream_end_ns,7361
srm_top_d1,bench_stream_start_ns,1957
srm_top_d1,cell_area_um2,2541.8
srm_top_d1,core_area_um2,72690.8
srm_top_d1,die_area_um2,74000
srm_top_d1,excepted_endpoints,0
srm_top_d1,exceptions,2
srm_top_d1,hold_slack_ns,0.007827
srm_top_d1,period_ns,1.0811
srm_top_d1,power_mw,142.581
srm_top_d1,setup_slack_ns,0.029097
srm_top_d1,synth_cells,9397
srm_top_d1,timed_endpoints,19636
srm_top_d1,wire_length_um,152358
srm_top_d1_queue,bench_cycles,6971
srm_top_d1_queue,bench_idle_latency_cycles,15
srm_top_d1_queue,bench_lane_rate_pairs,1
srm_top_d1_queue,bench_lane_rate_single,1
srm_top_d1_queue,bench_lane_rate_split,0.512
srm_top_d1_queue,bench_sack_lost_cycles,0
srm_top_d1_queue,bench_stream_end_ns,7361
srm_top_d1_queue,bench_stream_start_ns,1957
srm_top_d1_queue,cell_area_um2,2541.8
srm_top_d1_queue,core_area_um2,72690.8
srm_top_d1_queue,die_area_um2,74000
srm_top_d1_queue,excepted_endpoints,0
srm_top_d1_queue,exceptions,2
srm_top_d1_queue,hold_slack_ns,0.007827
srm_top_d1_queue,period_ns,1.0811
srm_top_d1_queue,power_mw,142.811
srm_top_d1_queue,setup_slack_ns,0.029097
srm_top_d1_queue,synth_cells,9397
srm_top_d1_queue,timed_endpoints,19636
srm_top_d1_queue,wire_length_um,152358
srm_top_e0,bench_cycles,6971
srm_top_e0,bench_idle_latency_cycles,15
srm_top_e0,bench_lane_rate_pairs,1
srm_top_e0,bench_lane_rate_single,1
srm_top_e0,bench_lane_rate_split,0.512
srm_top_e0,bench_sack_lost_cycles,0
srm_top_e0,bench_stream_end_ns,7361
srm_top_e0,bench_stream_start_ns,1957
srm_top_e0,cell_area_um2,2541.8
srm_top_e0,core_area_um2,72690.8
srm_top_e0,die_area_um2,74000
srm_top_e0,excepted_endpoints,0
srm_top_e0,exceptions,2
srm_top_e0,hold_slack_ns,0.007827
srm_top_e0,period_ns,1.0811
srm_top_e0,power_mw,103.939
srm_top_e0,setup_slack_ns,0.029097
srm_top_e0,synth_cells,9397
srm_top_e0,timed_endpoints,19636
srm_top_e0,wire_length_um,152358
srm_top_queue,bench_cycles,6947
srm_top_queue,bench_idle_latency_cycles,15
srm_top_queue,bench_lane_rate_pairs,1
srm_top_queue,bench_lane_rate_single,1
srm_top_queue,bench_lane_rate_split,0.512
srm_top_queue,bench_sack_lost_cycles,0
srm_top_queue,bench_stream_end_ns,8290
srm_top_queue,bench_stream_start_ns,2197
srm_top_queue,cell_area_um2,2508.04
srm_top_queue,core_area_um2,72690.8
srm_top_queue,die_area_um2,74000
srm_top_queue,excepted_endpoints,0
srm_top_queue,exceptions,2
srm_top_queue,hold_slack_ns,0.008132
srm_top_queue,period_ns,1.2195
srm_top_queue,power_mw,139.514
srm_top_queue,setup_slack_ns,0.134928
srm_top_queue,synth_cells,9361
srm_top_queue,timed_endpoints,19536
srm_top_queue,wire_length_um,148271
srm_top_t0,bench_cycles,6971
srm_top_t0,bench_idle_latency_cycles,15
srm_top_t0,bench_sack_lost_cycles,0
srm_top_t0,bench_stream_end_ns,7361
srm_top_t0,bench_stream_start_ns,1957
srm_top_t0,cell_area_um2,2626.82
srm_top_t0,core_area_um2,73113.6
srm_top_t0,die_area_um2,74400
srm_top_t0,excepted_endpoints,0
srm_top_t0,exceptions,2
srm_top_t0,hold_slack_ns,0.005811
srm_top_t0,period_ns,1.0811
srm_top_t0,power_mw,142.675
srm_top_t0,setup_slack_ns,0.023669
srm_top_t0,synth_cells,9397
srm_top_t0,timed_endpoints,19636
srm_top_t0,wire_length_um,173153
srm_top_t0_e0,bench_cycles,6971
srm_top_t0_e0,bench_idle_latency_cycles,15
srm_top_t0_e0,bench_lane_rate_pairs,1
srm_top_t0_e0,bench_lane_rate_single,1
srm_top_t0_e0,bench_lane_rate_split,0.512
srm_top_t0_e0,bench_sack_lost_cycles,0
srm_top_t0_e0,bench_stream_end_ns,7361
srm_top_t0_e0,bench_stream_start_ns,1957
srm_top_t0_e0,cell_area_um2,2626.82
srm_top_t0_e0,core_area_um2,73113.6
srm_top_t0_e0,die_area_um2,74400
srm_top_t0_e0,excepted_endpoints,0
srm_top_t0_e0,exceptions,2
srm_top_t0_e0,hold_slack_ns,0.005811
srm_top_t0_e0,period_ns,1.0811
srm_top_t0_e0,power_mw,104.035
srm_top_t0_e0,setup_slack_ns,0.023669
srm_top_t0_e0,synth_cells,9397
srm_top_t0_e0,timed_endpoints,19636
srm_top_t0_e0,wire_length_um,173153
srm_top_t0_queue,bench_cycles,6971
srm_top_t0_queue,bench_idle_latency_cycles,15
srm_top_t0_queue,bench_lane_rate_pairs,1
srm_top_t0_queue,bench_lane_rate_single,1
srm_top_t0_queue,bench_lane_rate_split,0.512
srm_top_t0_queue,bench_sack_lost_cycles,0
srm_top_t0_queue,bench_stream_end_ns,7361
srm_top_t0_queue,bench_stream_start_ns,1957
srm_top_t0_queue,cell_area_um2,2626.82
srm_top_t0_queue,core_area_um2,73113.6
srm_top_t0_queue,die_area_um2,74400
srm_top_t0_queue,excepted_endpoints,0
srm_top_t0_queue,exceptions,2
srm_top_t0_queue,hold_slack_ns,0.005811
srm_top_t0_queue,period_ns,1.0811
srm_top_t0_queue,power_mw,142.907
srm_top_t0_queue,setup_slack_ns,0.023669
srm_top_t0_queue,synth_cells,9397
srm_top_t0_queue,timed_endpoints,19636
srm_top_t0_queue,wire_length_um,173153
srm_xlate,bench_cycles,6947
srm_xlate,bench_idle_latency_cycles,15
srm_xlate,bench_sack_lost_cycles,0
srm_xlate,bench_stream_end_ns,8290
srm_xlate,bench_stream_start_ns,2197
srm_xlate,cell_area_um2,2136.84
srm_xlate,core_area_um2,3979.41
srm_xlate,die_area_um2,10482.4
srm_xlate,excepted_endpoints,0
srm_xlate,exceptions,2
srm_xlate,hold_slack_ns,0.009771
srm_xlate,period_ns,1.2195
srm_xlate,power_mw,41.3646
srm_xlate,setup_slack_ns,0.123456
srm_xlate,synth_cells,11637
srm_xlate,timed_endpoints,11952
srm_xlate,wire_length_um,127929
srm_xlate_b0,bench_cycles,6947
srm_xlate_b0,bench_idle_latency_cycles,15
srm_xlate_b0,bench_sack_lost_cycles,0
srm_xlate_b0,bench_stream_end_ns,7991
srm_xlate_b0,bench_stream_start_ns,2118
srm_xlate_b0,cell_area_um2,2136.84
srm_xlate_b0,core_area_um2,3979.41
srm_xlate_b0,die_area_um2,10482.4
srm_xlate_b0,excepted_endpoints,0
srm_xlate_b0,exceptions,2
srm_xlate_b0,hold_slack_ns,0.009771
srm_xlate_b0,period_ns,1.1765
srm_xlate_b0,power_mw,42.2317
srm_xlate_b0,setup_slack_ns,0.080457
srm_xlate_b0,synth_cells,11637
srm_xlate_b0,timed_endpoints,11952
srm_xlate_b0,wire_length_um,127929
srm_xlate_c0,bench_cycles,6947
srm_xlate_c0,bench_idle_latency_cycles,15
srm_xlate_c0,bench_sack_lost_cycles,0
srm_xlate_c0,bench_stream_end_ns,7352
srm_xlate_c0,bench_stream_start_ns,1949
srm_xlate_c0,cell_area_um2,2137.18
srm_xlate_c0,core_area_um2,3979.41
srm_xlate_c0,die_area_um2,10482.4
srm_xlate_c0,excepted_endpoints,0
srm_xlate_c0,exceptions,2
srm_xlate_c0,hold_slack_ns,0.009771
srm_xlate_c0,period_ns,1.0811
srm_xlate_c0,power_mw,44.3222
srm_xlate_c0,setup_slack_ns,0.004525
srm_xlate_c0,synth_cells,11637
srm_xlate_c0,timed_endpoints,11952
srm_xlate_c0,wire_length_um,127956
srm_xlate_d0,bench_cycles,6963
srm_xlate_d0,bench_idle_latency_cycles,15
srm_xlate_d0,bench_sack_lost_cycles,0
srm_xlate_d0,bench_stream_end_ns,7361
srm_xlate_d0,bench_stream_start_ns,1957
srm_xlate_d0,cell_area_um2,2154.68
srm_xlate_d0,core_area_um2,3979.41
srm_xlate_d0,die_area_um2,10482.4
srm_xlate_d0,excepted_endpoints,0
srm_xlate_d0,exceptions,2
srm_xlate_d0,hold_slack_ns,0.009771
srm_xlate_d0,period_ns,1.0811
srm_xlate_d0,power_mw,44.3161
srm_xlate_d0,setup_slack_ns,0.004523
srm_xlate_d0,synth_cells,11637
srm_xlate_d0,timed_endpoints,11952
srm_xlate_d0,wire_length_um,128026
srm_xlate_e0,bench_cycles,6971
srm_xlate_e0,bench_idle_latency_cycles,15
srm_xlate_e0,bench_lane_rate_pairs,1
srm_xlate_e0,bench_lane_rate_single,1
srm_xlate_e0,bench_lane_rate_split,0.512
srm_xlate_e0,bench_sack_lost_cycles,0
srm_xlate_e0,bench_stream_end_ns,7361
srm_xlate_e0,bench_stream_start_ns,1957
srm_xlate_e0,cell_area_um2,2157.53
srm_xlate_e0,core_area_um2,3979.41
srm_xlate_e0,die_area_um2,10482.4
srm_xlate_e0,excepted_endpoints,0
srm_xlate_e0,exceptions,2
srm_xlate_e0,hold_slack_ns,0.009772
srm_xlate_e0,period_ns,1.0811
srm_xlate_e0,power_mw,36.6455
srm_xlate_e0,setup_slack_ns,0.00541
srm_xlate_e0,synth_cells,11823
srm_xlate_e0,timed_endpoints,11970
srm_xlate_e0,wire_length_um,128069
