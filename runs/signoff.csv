name,figure,value
tsg,bench_lanes,6
tsg,bench_rerank_cycles,14
tsg,bench_rerank_passes,6
tsg,bench_track_segment_rate,1
tsg,bench_track_segments,2827
tsg,cell_area_um2,458366
tsg,core_area_um2,4.4593e+06
tsg,die_area_um2,4.50291e+06
tsg,excepted_endpoints,2926
tsg,exceptions,10
tsg,hold_slack_ns,0.124789
tsg,max_delays_ns,53.333
tsg,period_ns,13.333
tsg,power_mw,73.1116
tsg,rerank_margin_cycles,1
tsg,rerank_passes_cover_queue,36
tsg,rerank_passes_minimal,30
tsg,setup_slack_ns,0.489331
tsg,synth_cells,34502
tsg,timed_endpoints,31004
tsg,wire_length_um,3.57598e+06
