name,figure,value
dpt_lane,bench_latency_cycles,551
dpt_lane,bench_samples_per_cycle,3.765
dpt_lane,cell_area_um2,373946
dpt_lane,core_area_um2,1.27713e+06
dpt_lane,die_area_um2,1.29664e+06
dpt_lane,excepted_endpoints,0
dpt_lane,exceptions,4
dpt_lane,hold_slack_ns,0.102468
dpt_lane,period_ns,8.7
dpt_lane,power_mw,47.0307
dpt_lane,setup_slack_ns,0.504107
dpt_lane,synth_cells,18420
dpt_lane,timed_endpoints,11742
dpt_lane,wire_length_um,1.35623e+06
kiewa_dpt,bench_latency_cycles,551
kiewa_dpt,bench_samples_per_cycle,3.765
kiewa_dpt,cell_area_um2,439330
kiewa_dpt,core_area_um2,1.37752e+06
kiewa_dpt,die_area_um2,6.90799e+06
kiewa_dpt,excepted_endpoints,568
kiewa_dpt,exceptions,12
kiewa_dpt,hold_slack_ns,0.121565
kiewa_dpt,max_delays_ns,8.7
kiewa_dpt,period_ns,8.7
kiewa_dpt,power_mw,232.36
kiewa_dpt,setup_slack_ns,0.141817
kiewa_dpt,synth_cells,16864
kiewa_dpt,timed_endpoints,17309
kiewa_dpt,wire_length_um,1.70802e+06
