name,figure,value
tsg-base,bench_lanes,6
tsg-base,bench_rerank_cycles,14
tsg-base,bench_rerank_passes,6
tsg-base,bench_track_segment_rate,1
tsg-base,bench_track_segments,2827
tsg-base,cell_area_um2,446269
tsg-base,core_area_um2,4.4593e+06
tsg-base,die_area_um2,4.50291e+06
tsg-base,excepted_endpoints,2926
tsg-base,exceptions,10
tsg-base,hold_slack_ns,0.079485
tsg-base,max_delays_ns,53.333
tsg-base,period_ns,13.333
tsg-base,power_mw,73.3164
tsg-base,rerank_margin_cycles,1
tsg-base,rerank_passes_cover_queue,36
tsg-base,rerank_passes_minimal,30
tsg-base,setup_slack_ns,0.125205
tsg-base,synth_cells,34502
tsg-base,timed_endpoints,31004
tsg-base,wire_length_um,3.56457e+06
