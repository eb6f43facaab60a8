name,figure,value
crd_engine,bench_bist_cycles,5206
crd_engine,bench_bist_idle_cycles,5270
crd_engine,bench_cycles,3631
crd_engine,bench_frame_interval_cycles,428
crd_engine,bench_idle_load_cycles,180
crd_engine,bench_result_latency_cycles,464
crd_engine,bench_steady_end_ns,3518.5
crd_engine,bench_steady_start_ns,1102
crd_engine,cell_area_um2,6803.98
crd_engine,core_area_um2,14113.4
crd_engine,die_area_um2,14631.3
crd_engine,excepted_endpoints,0
crd_engine,exceptions,6
crd_engine,hold_slack_ns,0.003933
crd_engine,period_ns,0.941
crd_engine,power_mw,47.9953
crd_engine,setup_slack_ns,0.000127
crd_engine,synth_cells,41131
crd_engine,timed_endpoints,43902
crd_engine,wire_length_um,501622
crd_top,bench_bist_cycles,5206
crd_top,bench_bist_idle_cycles,5270
crd_top,bench_cycles,3631
crd_top,bench_frame_interval_cycles,428
crd_top,bench_idle_load_cycles,180
crd_top,bench_result_latency_cycles,464
crd_top,bench_steady_end_ns,3518.5
crd_top,bench_steady_start_ns,1102
crd_top,cell_area_um2,4749.23
crd_top,core_area_um2,150085
crd_top,die_area_um2,151877
crd_top,excepted_endpoints,12594
crd_top,exceptions,57
crd_top,hold_slack_ns,0.003526
crd_top,max_delays_ns,0.941
crd_top,period_ns,0.941
crd_top,power_mw,399.452
crd_top,setup_slack_ns,0
crd_top,synth_cells,22966
crd_top,timed_endpoints,37779
crd_top,wire_length_um,586311
