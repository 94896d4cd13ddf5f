name,figure,value
agusan_slrx,bench_lanes,1
agusan_slrx,bench_latency_cycles,28
agusan_slrx,bench_span_cycles,5087
agusan_slrx,cell_area_um2,16029.5
agusan_slrx,core_area_um2,69390.2
agusan_slrx,die_area_um2,70556.7
agusan_slrx,excepted_endpoints,3156
agusan_slrx,exceptions,34
agusan_slrx,hold_slack_ns,0.008891
agusan_slrx,max_delays_ns,5.48688
agusan_slrx,period_ns,0.95238
agusan_slrx,power_mw,63.4261
agusan_slrx,re_per_lane_cycle,1.0002
agusan_slrx,setup_slack_ns,0.006654
agusan_slrx,synth_cells,93457
agusan_slrx,timed_endpoints,113075
agusan_slrx,wire_length_um,835890
agusan_slrx_eco1,bench_lanes,1
agusan_slrx_eco1,bench_latency_cycles,28
agusan_slrx_eco1,bench_span_cycles,5087
agusan_slrx_eco1,cell_area_um2,15593.8
agusan_slrx_eco1,core_area_um2,69390.2
agusan_slrx_eco1,die_area_um2,70556.7
agusan_slrx_eco1,excepted_endpoints,3156
agusan_slrx_eco1,exceptions,34
agusan_slrx_eco1,hold_slack_ns,0.01208
agusan_slrx_eco1,max_delays_ns,5.48688
agusan_slrx_eco1,period_ns,0.95238
agusan_slrx_eco1,power_mw,63.3336
agusan_slrx_eco1,re_per_lane_cycle,1.0002
agusan_slrx_eco1,setup_slack_ns,0.014808
agusan_slrx_eco1,synth_cells,93457
agusan_slrx_eco1,timed_endpoints,112147
agusan_slrx_eco1,wire_length_um,846701
agusan_slrx_eco2,bench_lanes,1
agusan_slrx_eco2,bench_latency_cycles,28
agusan_slrx_eco2,bench_span_cycles,5087
agusan_slrx_eco2,cell_area_um2,16029.5
agusan_slrx_eco2,core_area_um2,69390.2
agusan_slrx_eco2,die_area_um2,70556.7
agusan_slrx_eco2,excepted_endpoints,3156
agusan_slrx_eco2,exceptions,34
agusan_slrx_eco2,hold_slack_ns,0.008891
agusan_slrx_eco2,max_delays_ns,5.48688
agusan_slrx_eco2,period_ns,0.95238
agusan_slrx_eco2,power_mw,63.4272
agusan_slrx_eco2,re_per_lane_cycle,1.0002
agusan_slrx_eco2,setup_slack_ns,0.006678
agusan_slrx_eco2,synth_cells,92774
agusan_slrx_eco2,timed_endpoints,113081
agusan_slrx_eco2,wire_length_um,836457
agusan_slrx_eco3,bench_lanes,1
agusan_slrx_eco3,bench_latency_cycles,28
agusan_slrx_eco3,bench_span_cycles,5087
agusan_slrx_eco3,cell_area_um2,16029.5
agusan_slrx_eco3,core_area_um2,69390.2
agusan_slrx_eco3,die_area_um2,70556.7
agusan_slrx_eco3,excepted_endpoints,3156
agusan_slrx_eco3,exceptions,34
agusan_slrx_eco3,hold_slack_ns,0.008891
agusan_slrx_eco3,max_delays_ns,5.48688
agusan_slrx_eco3,period_ns,0.95238
agusan_slrx_eco3,power_mw,63.4285
agusan_slrx_eco3,re_per_lane_cycle,1.0002
agusan_slrx_eco3,setup_slack_ns,0.006673
agusan_slrx_eco3,synth_cells,93462
agusan_slrx_eco3,timed_endpoints,113090
agusan_slrx_eco3,wire_length_um,837448
agusan_slrx_eco4,bench_lanes,1
agusan_slrx_eco4,bench_latency_cycles,28
agusan_slrx_eco4,bench_span_cycles,5087
agusan_slrx_eco4,cell_area_um2,16029.5
agusan_slrx_eco4,core_area_um2,69390.2
agusan_slrx_eco4,die_area_um2,70556.7
agusan_slrx_eco4,excepted_endpoints,3156
agusan_slrx_eco4,exceptions,34
agusan_slrx_eco4,hold_slack_ns,0.008891
agusan_slrx_eco4,max_delays_ns,5.48688
agusan_slrx_eco4,period_ns,0.95238
agusan_slrx_eco4,power_mw,63.4286
agusan_slrx_eco4,re_per_lane_cycle,1.0002
agusan_slrx_eco4,setup_slack_ns,0.006673
agusan_slrx_eco4,synth_cells,93892
agusan_slrx_eco4,timed_endpoints,113090
agusan_slrx_eco4,wire_length_um,837466
