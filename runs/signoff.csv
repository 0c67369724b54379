name,figure,value
tsg-base,bench_lanes,6
tsg-base,bench_rerank_cycles,14
tsg-base,bench_rerank_passes,6
tsg-base,bench_track_segment_rate,1
tsg-base,bench_track_segments,2827
tsg-base,cell_area_um2,451214
tsg-base,core_area_um2,4.4593e+06
tsg-base,die_area_um2,4.50291e+06
tsg-base,excepted_endpoints,3012
tsg-base,exceptions,10
tsg-base,hold_slack_ns,0.118358
tsg-base,max_delays_ns,53.333
tsg-base,period_ns,13.333
tsg-base,power_mw,73.8215
tsg-base,rerank_margin_cycles,1
tsg-base,rerank_passes_cover_queue,36
tsg-base,rerank_passes_minimal,30
tsg-base,setup_slack_ns,0.422194
tsg-base,synth_cells,34502
tsg-base,timed_endpoints,31173
tsg-base,wire_length_um,3.62064e+06
tsg-drop,bench_lanes,6
tsg-drop,bench_rerank_cycles,15
tsg-drop,bench_rerank_passes,6
tsg-drop,bench_track_segment_rate,1
tsg-drop,bench_track_segments,2827
tsg-drop,cell_area_um2,473005
tsg-drop,core_area_um2,4.4593e+06
tsg-drop,die_area_um2,4.50291e+06
tsg-drop,excepted_endpoints,3076
tsg-drop,exceptions,10
tsg-drop,hold_slack_ns,0.090209
tsg-drop,max_delays_ns,53.333
tsg-drop,period_ns,13.333
tsg-drop,power_mw,76.2067
tsg-drop,rerank_margin_cycles,0
tsg-drop,rerank_passes_cover_queue,36
tsg-drop,rerank_passes_minimal,30
tsg-drop,setup_slack_ns,0.395501
tsg-drop,synth_cells,35984
tsg-drop,timed_endpoints,31962
tsg-drop,wire_length_um,4.30477e+06
tsg-fast,bench_lanes,6
tsg-fast,bench_rerank_cycles,15
tsg-fast,bench_rerank_passes,6
tsg-fast,bench_track_segment_rate,1
tsg-fast,bench_track_segments,2827
tsg-fast,cell_area_um2,459852
tsg-fast,core_area_um2,4.4593e+06
tsg-fast,die_area_um2,4.50291e+06
tsg-fast,excepted_endpoints,3076
tsg-fast,exceptions,10
tsg-fast,hold_slack_ns,0.086874
tsg-fast,max_delays_ns,52.5
tsg-fast,period_ns,12.5
tsg-fast,power_mw,79.402
tsg-fast,rerank_margin_cycles,0
tsg-fast,rerank_passes_cover_queue,36
tsg-fast,rerank_passes_minimal,30
tsg-fast,setup_slack_ns,0.303324
tsg-fast,synth_cells,36322
tsg-fast,timed_endpoints,32030
tsg-fast,wire_length_um,3.76646e+06
tsg-metal,bench_lanes,6
tsg-metal,bench_rerank_cycles,15
tsg-metal,bench_rerank_passes,6
tsg-metal,bench_track_segment_rate,1
tsg-metal,bench_track_segments,2827
tsg-metal,cell_area_um2,473005
tsg-metal,core_area_um2,4.4593e+06
tsg-metal,die_area_um2,4.50291e+06
tsg-metal,excepted_endpoints,3076
tsg-metal,exceptions,10
tsg-metal,hold_slack_ns,0.090132
tsg-metal,max_delays_ns,53.333
tsg-metal,period_ns,13.333
tsg-metal,power_mw,76.2091
tsg-metal,rerank_margin_cycles,0
tsg-metal,rerank_passes_cover_queue,36
tsg-metal,rerank_passes_minimal,30
tsg-metal,setup_slack_ns,0.394635
tsg-metal,synth_cells,36020
tsg-metal,timed_endpoints,31968
tsg-metal,wire_length_um,4.30838e+06
