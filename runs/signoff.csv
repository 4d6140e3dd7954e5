name,figure,value
ctx_lane,bench_ctu_cycles,14670
ctx_lane,bench_slow_beat_rate,0.906
ctx_lane,cell_area_um2,8689.61
ctx_lane,core_area_um2,17769.4
ctx_lane,die_area_um2,17899.1
ctx_lane,excepted_endpoints,0
ctx_lane,exceptions,4
ctx_lane,hold_slack_ns,0.012293
ctx_lane,period_ns,0.8417
ctx_lane,power_mw,78.9172
ctx_lane,setup_slack_ns,0.014485
ctx_lane,synth_cells,56476
ctx_lane,timed_endpoints,38218
ctx_lane,wire_length_um,424290
ctx_store,bench_ctu_cycles,14670
ctx_store,bench_slow_beat_rate,0.906
ctx_store,cell_area_um2,8609.39
ctx_store,core_area_um2,61421.7
ctx_store,die_area_um2,61929.3
ctx_store,excepted_endpoints,0
ctx_store,exceptions,4
ctx_store,hold_slack_ns,0.011267
ctx_store,period_ns,0.8417
ctx_store,power_mw,141.319
ctx_store,setup_slack_ns,0.000847
ctx_store,synth_cells,42259
ctx_store,timed_endpoints,61750
ctx_store,wire_length_um,687629
ctx_top,bench_ctu_cycles,14670
ctx_top,bench_slow_beat_rate,0.906
ctx_top,cell_area_um2,24523.5
ctx_top,core_area_um2,189188
ctx_top,die_area_um2,191201
ctx_top,excepted_endpoints,615
ctx_top,exceptions,18
ctx_top,hold_slack_ns,0.001419
ctx_top,max_delays_ns,0.8417
ctx_top,period_ns,0.8417
ctx_top,power_mw,90.9952
ctx_top,setup_slack_ns,0.007941
ctx_top,synth_cells,129232
ctx_top,timed_endpoints,138153
ctx_top,wire_length_um,1.79151e+06
ctx_top-b0,bench_ctu_cycles,14670
ctx_top-b0,bench_slow_beat_rate,0.906
ctx_top-b0,cell_area_um2,24523.5
ctx_top-b0,core_area_um2,189188
ctx_top-b0,die_area_um2,191201
ctx_top-b0,excepted_endpoints,623
ctx_top-b0,exceptions,18
ctx_top-b0,hold_slack_ns,0.001405
ctx_top-b0,max_delays_ns,0.8417
ctx_top-b0,period_ns,0.8417
ctx_top-b0,power_mw,90.9968
ctx_top-b0,setup_slack_ns,0.008331
ctx_top-b0,synth_cells,129114
ctx_top-b0,timed_endpoints,138169
ctx_top-b0,wire_length_um,1.79227e+06
