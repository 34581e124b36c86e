name,figure,value
isopod_rss,bench_beats_per_kcycle,982
isopod_rss,bench_dispatch_per_kcycle,990
isopod_rss,bench_first_beat_to_aw_cycles,10
isopod_rss,bench_frames_per_kcycle,799
isopod_rss,bench_frames_per_kcycle_slow_b,83
isopod_rss,bench_workload_end_ns,21846
isopod_rss,bench_workload_start_ns,16969
isopod_rss,cell_area_um2,19255.7
isopod_rss,core_area_um2,89362.6
isopod_rss,die_area_um2,90685.3
isopod_rss,excepted_endpoints,6
isopod_rss,exceptions,5
isopod_rss,hold_slack_ns,0.009444
isopod_rss,max_delays_ns,0.952
isopod_rss,period_ns,0.952
isopod_rss,power_mw,227.375
isopod_rss,setup_slack_ns,0.047019
isopod_rss,synth_cells,107750
isopod_rss,timed_endpoints,130993
isopod_rss,wire_length_um,1.53343e+06
isopod_rss_eco,bench_beats_per_kcycle,982
isopod_rss_eco,bench_dispatch_per_kcycle,990
isopod_rss_eco,bench_first_beat_to_aw_cycles,10
isopod_rss_eco,bench_frames_per_kcycle,799
isopod_rss_eco,bench_frames_per_kcycle_slow_b,83
isopod_rss_eco,bench_workload_end_ns,21846
isopod_rss_eco,bench_workload_start_ns,16969
isopod_rss_eco,cell_area_um2,18825.8
isopod_rss_eco,core_area_um2,89362.6
isopod_rss_eco,die_area_um2,90685.3
isopod_rss_eco,excepted_endpoints,6
isopod_rss_eco,exceptions,6
isopod_rss_eco,hold_slack_ns,0.00816
isopod_rss_eco,max_delays_ns,0.952
isopod_rss_eco,period_ns,0.952
isopod_rss_eco,power_mw,227.069
isopod_rss_eco,setup_slack_ns,0.062657
isopod_rss_eco,synth_cells,104521
isopod_rss_eco,timed_endpoints,103736
isopod_rss_eco,wire_length_um,1.52054e+06
