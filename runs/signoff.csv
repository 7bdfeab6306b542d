name,figure,value
sqrd_tile,bench_tone_cycles,443
sqrd_tile,cell_area_um2,7847.66
sqrd_tile,core_area_um2,12093.7
sqrd_tile,die_area_um2,12586.6
sqrd_tile,excepted_endpoints,0
sqrd_tile,exceptions,1
sqrd_tile,hold_slack_ns,0.003795
sqrd_tile,period_ns,0.941
sqrd_tile,power_mw,16.682
sqrd_tile,setup_slack_ns,0.010168
sqrd_tile,synth_cells,53605
sqrd_tile,timed_endpoints,31919
sqrd_tile,wire_length_um,302394
sqrd_top,bench_cycles_per_tone,31.64
sqrd_top,cell_area_um2,5063.77
sqrd_top,core_area_um2,236262
sqrd_top,die_area_um2,239305
sqrd_top,excepted_endpoints,394
sqrd_top,exceptions,9
sqrd_top,hold_slack_ns,0.001401
sqrd_top,max_delays_ns,0.941
sqrd_top,period_ns,0.941
sqrd_top,power_mw,391.459
sqrd_top,setup_slack_ns,0.003257
sqrd_top,synth_cells,15536
sqrd_top,timed_endpoints,42519
sqrd_top,wire_length_um,679794
