name,figure,value
iotlb_slice,bench_churn_interval_cycles,128
iotlb_slice,bench_flushing_percent,100
iotlb_slice,bench_full_end_ns,13898
iotlb_slice,bench_full_start_ns,2740
iotlb_slice,bench_hit_latency_cycles,7
iotlb_slice,bench_idle_end_ns,15781
iotlb_slice,bench_idle_start_ns,14670
iotlb_slice,bench_lookups_per_kcycle,3426
iotlb_slice,bench_walker_latency_mean_cycles,40
iotlb_slice,bench_window_cycles,10044
iotlb_slice,cell_area_um2,2763.39
iotlb_slice,core_area_um2,16053.4
iotlb_slice,die_area_um2,17199.3
iotlb_slice,excepted_endpoints,0
iotlb_slice,exceptions,2
iotlb_slice,hold_slack_ns,0.010153
iotlb_slice,period_ns,1.111
iotlb_slice,power_mw,23.0647
iotlb_slice,setup_slack_ns,0.109104
iotlb_slice,synth_cells,15193
iotlb_slice,timed_endpoints,16308
iotlb_slice,wire_length_um,149984
iotlb_slice_1ghz,bench_churn_interval_cycles,128
iotlb_slice_1ghz,bench_flushing_percent,100
iotlb_slice_1ghz,bench_full_end_ns,12488
iotlb_slice_1ghz,bench_full_start_ns,2466
iotlb_slice_1ghz,bench_hit_latency_cycles,7
iotlb_slice_1ghz,bench_idle_end_ns,14248
iotlb_slice_1ghz,bench_idle_start_ns,13248
iotlb_slice_1ghz,bench_lookups_per_kcycle,3433
iotlb_slice_1ghz,bench_walker_latency_mean_cycles,40
iotlb_slice_1ghz,bench_window_cycles,10022
iotlb_slice_1ghz,cell_area_um2,2785.87
iotlb_slice_1ghz,core_area_um2,16053.4
iotlb_slice_1ghz,die_area_um2,17199.3
iotlb_slice_1ghz,excepted_endpoints,0
iotlb_slice_1ghz,exceptions,2
iotlb_slice_1ghz,hold_slack_ns,0.009251
iotlb_slice_1ghz,period_ns,1
iotlb_slice_1ghz,power_mw,25.507
iotlb_slice_1ghz,setup_slack_ns,0.011999
iotlb_slice_1ghz,synth_cells,15163
iotlb_slice_1ghz,timed_endpoints,16308
iotlb_slice_1ghz,wire_length_um,145362
iotlb_top,bench_churn_interval_cycles,128
iotlb_top,bench_flushing_percent,100
iotlb_top,bench_full_end_ns,13898
iotlb_top,bench_full_start_ns,2740
iotlb_top,bench_hit_latency_cycles,7
iotlb_top,bench_idle_end_ns,15781
iotlb_top,bench_idle_start_ns,14670
iotlb_top,bench_lookups_per_kcycle,3426
iotlb_top,bench_walker_latency_mean_cycles,40
iotlb_top,bench_window_cycles,10044
iotlb_top,cell_area_um2,6490.58
iotlb_top,core_area_um2,37456
iotlb_top,die_area_um2,182790
iotlb_top,excepted_endpoints,1074
iotlb_top,exceptions,17
iotlb_top,hold_slack_ns,0.009929
iotlb_top,max_delays_ns,1.1
iotlb_top,period_ns,1.111
iotlb_top,power_mw,197.159
iotlb_top,setup_slack_ns,0.084013
iotlb_top,synth_cells,28550
iotlb_top,timed_endpoints,33479
iotlb_top,wire_length_um,882587
iotlb_top_1ghz,bench_churn_interval_cycles,128
iotlb_top_1ghz,bench_flushing_percent,100
iotlb_top_1ghz,bench_full_end_ns,12488
iotlb_top_1ghz,bench_full_start_ns,2466
iotlb_top_1ghz,bench_hit_latency_cycles,7
iotlb_top_1ghz,bench_idle_end_ns,14248
iotlb_top_1ghz,bench_idle_start_ns,13248
iotlb_top_1ghz,bench_lookups_per_kcycle,3433
iotlb_top_1ghz,bench_walker_latency_mean_cycles,40
iotlb_top_1ghz,bench_window_cycles,10022
iotlb_top_1ghz,cell_area_um2,6803.95
iotlb_top_1ghz,core_area_um2,37456
iotlb_top_1ghz,die_area_um2,182790
iotlb_top_1ghz,excepted_endpoints,1074
iotlb_top_1ghz,exceptions,17
iotlb_top_1ghz,hold_slack_ns,0.009468
iotlb_top_1ghz,max_delays_ns,1
iotlb_top_1ghz,period_ns,1
iotlb_top_1ghz,power_mw,218.489
iotlb_top_1ghz,setup_slack_ns,0.023627
iotlb_top_1ghz,synth_cells,28236
iotlb_top_1ghz,timed_endpoints,33479
iotlb_top_1ghz,wire_length_um,885986
