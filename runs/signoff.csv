name,figure,value
glu_part,bench_contiguous_warp_cycles,2
glu_part,bench_cycles,4334
glu_part,bench_hit_latency_cycles,9
glu_part,bench_scattered_warp_cycles,16
glu_part,cell_area_um2,5878.01
glu_part,core_area_um2,16854.5
glu_part,die_area_um2,17253.4
glu_part,excepted_endpoints,0
glu_part,exceptions,6
glu_part,hold_slack_ns,-0.024758
glu_part,period_ns,1.111
glu_part,power_mw,47.035
glu_part,setup_slack_ns,-0.067318
glu_part,synth_cells,33186
glu_part,timed_endpoints,44984
glu_part,wire_length_um,420680
glu_part-func,bench_contiguous_warp_cycles,2
glu_part-func,bench_cycles,4334
glu_part-func,bench_hit_latency_cycles,9
glu_part-func,bench_scattered_warp_cycles,16
glu_part-func,cell_area_um2,6108.29
glu_part-func,core_area_um2,16755.5
glu_part-func,die_area_um2,17153.2
glu_part-func,excepted_endpoints,96
glu_part-func,exceptions,10
glu_part-func,hold_slack_ns,0.000982
glu_part-func,period_ns,1.111
glu_part-func,power_mw,46.8346
glu_part-func,setup_slack_ns,0.001597
glu_part-func,synth_cells,33685
glu_part-func,timed_endpoints,43550
glu_part-func,wire_length_um,413978
glu_top,bench_cycles,3529
glu_top,bench_hit_latency_cycles,9
glu_top,bench_miss_issue_cycles,1
glu_top,cell_area_um2,6787.05
glu_top,core_area_um2,180336
glu_top,die_area_um2,182602
glu_top,excepted_endpoints,1212
glu_top,exceptions,27
glu_top,hold_slack_ns,0.001471
glu_top,max_delays_ns,3.611
glu_top,period_ns,1.111
glu_top,power_mw,395.279
glu_top,setup_slack_ns,0.00018
glu_top,synth_cells,17442
glu_top,timed_endpoints,64935
glu_top,wire_length_um,1.10554e+06
