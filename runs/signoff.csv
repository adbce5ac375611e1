name,figure,value
glu_part,bench_contiguous_warp_cycles,2
glu_part,bench_cycles,4334
glu_part,bench_hit_latency_cycles,9
glu_part,bench_scattered_warp_cycles,16
glu_part,cell_area_um2,5803.28
glu_part,core_area_um2,16854.5
glu_part,die_area_um2,17253.4
glu_part,excepted_endpoints,0
glu_part,exceptions,6
glu_part,hold_slack_ns,-0.00805
glu_part,period_ns,1.111
glu_part,power_mw,57.1371
glu_part,setup_slack_ns,-0.040753
glu_part,synth_cells,33186
glu_part,timed_endpoints,44984
glu_part,wire_length_um,419276
