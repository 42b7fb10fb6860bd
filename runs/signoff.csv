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
dpt_lane_125,bench_latency_cycles,551
dpt_lane_125,bench_ramp_error_samples,0.295
dpt_lane_125,bench_ramp_strain_deviation,85
dpt_lane_125,bench_samples_per_cycle,3.765
dpt_lane_125,cell_area_um2,376526
dpt_lane_125,core_area_um2,1.27713e+06
dpt_lane_125,die_area_um2,1.29664e+06
dpt_lane_125,excepted_endpoints,0
dpt_lane_125,exceptions,4
dpt_lane_125,hold_slack_ns,0.100682
dpt_lane_125,period_ns,8
dpt_lane_125,power_mw,51.8494
dpt_lane_125,setup_slack_ns,0.253019
dpt_lane_125,synth_cells,18388
dpt_lane_125,timed_endpoints,11742
dpt_lane_125,wire_length_um,1.46122e+06
dpt_lane_2p1,bench_latency_cycles,551
dpt_lane_2p1,bench_ramp_error_samples,0.295
dpt_lane_2p1,bench_ramp_strain_deviation,85
dpt_lane_2p1,bench_samples_per_cycle,3.765
dpt_lane_2p1,cell_area_um2,384070
dpt_lane_2p1,core_area_um2,1.27713e+06
dpt_lane_2p1,die_area_um2,1.29664e+06
dpt_lane_2p1,excepted_endpoints,0
dpt_lane_2p1,exceptions,4
dpt_lane_2p1,hold_slack_ns,0.107133
dpt_lane_2p1,period_ns,8
dpt_lane_2p1,power_mw,44.7696
dpt_lane_2p1,setup_slack_ns,0.202721
dpt_lane_2p1,synth_cells,18444
dpt_lane_2p1,timed_endpoints,11742
dpt_lane_2p1,wire_length_um,1.34899e+06
dpt_lane_3p0,bench_clear_latency_ns,420
dpt_lane_3p0,bench_latency_cycles,551
dpt_lane_3p0,bench_ramp_error_samples,0.295
dpt_lane_3p0,bench_ramp_strain_deviation,85
dpt_lane_3p0,bench_samples_per_cycle,3.765
dpt_lane_3p0,cell_area_um2,357865
dpt_lane_3p0,core_area_um2,767344
dpt_lane_3p0,die_area_um2,1.10908e+06
dpt_lane_3p0,excepted_endpoints,0
dpt_lane_3p0,exceptions,4
dpt_lane_3p0,hold_slack_ns,0.102427
dpt_lane_3p0,period_ns,8
dpt_lane_3p0,power_mw,39.9472
dpt_lane_3p0,setup_slack_ns,0.416645
dpt_lane_3p0,synth_cells,17340
dpt_lane_3p0,timed_endpoints,11102
dpt_lane_3p0,wire_length_um,1.25724e+06
dpt_lane_4p0,bench_clear_latency_ns,320
dpt_lane_4p0,bench_latency_cycles,551
dpt_lane_4p0,bench_ramp_error_samples,0.295
dpt_lane_4p0,bench_ramp_strain_deviation,85
dpt_lane_4p0,bench_samples_per_cycle,3.765
dpt_lane_4p0,cell_area_um2,335811
dpt_lane_4p0,core_area_um2,553323
dpt_lane_4p0,die_area_um2,1.21421e+06
dpt_lane_4p0,excepted_endpoints,0
dpt_lane_4p0,exceptions,4
dpt_lane_4p0,hold_slack_ns,0.097536
dpt_lane_4p0,period_ns,8
dpt_lane_4p0,power_mw,42.6929
dpt_lane_4p0,setup_slack_ns,0.078366
dpt_lane_4p0,synth_cells,17315
dpt_lane_4p0,timed_endpoints,10042
dpt_lane_4p0,wire_length_um,1.18906e+06
dpt_lane_eco,bench_latency_cycles,551
dpt_lane_eco,bench_ramp_error_samples,0.295
dpt_lane_eco,bench_ramp_strain_deviation,85
dpt_lane_eco,bench_samples_per_cycle,3.765
dpt_lane_eco,cell_area_um2,374949
dpt_lane_eco,core_area_um2,1.27713e+06
dpt_lane_eco,die_area_um2,1.29664e+06
dpt_lane_eco,excepted_endpoints,0
dpt_lane_eco,exceptions,4
dpt_lane_eco,hold_slack_ns,0.105153
dpt_lane_eco,period_ns,8.7
dpt_lane_eco,power_mw,47.0748
dpt_lane_eco,setup_slack_ns,0.494855
dpt_lane_eco,synth_cells,18650
dpt_lane_eco,timed_endpoints,11742
dpt_lane_eco,wire_length_um,1.37463e+06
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
kiewa_dpt_125,bench_latency_cycles,551
kiewa_dpt_125,bench_ramp_error_samples,0.295
kiewa_dpt_125,bench_ramp_strain_deviation,85
kiewa_dpt_125,bench_samples_per_cycle,3.765
kiewa_dpt_125,cell_area_um2,444475
kiewa_dpt_125,core_area_um2,1.37752e+06
kiewa_dpt_125,die_area_um2,6.90799e+06
kiewa_dpt_125,excepted_endpoints,568
kiewa_dpt_125,exceptions,12
kiewa_dpt_125,hold_slack_ns,0.127595
kiewa_dpt_125,max_delays_ns,8
kiewa_dpt_125,period_ns,8
kiewa_dpt_125,power_mw,256.232
kiewa_dpt_125,setup_slack_ns,0.340836
kiewa_dpt_125,synth_cells,17402
kiewa_dpt_125,timed_endpoints,17317
kiewa_dpt_125,wire_length_um,1.70674e+06
kiewa_dpt_2p1,bench_latency_cycles,551
kiewa_dpt_2p1,bench_ramp_error_samples,0.295
kiewa_dpt_2p1,bench_ramp_strain_deviation,85
kiewa_dpt_2p1,bench_samples_per_cycle,3.765
kiewa_dpt_2p1,cell_area_um2,455081
kiewa_dpt_2p1,core_area_um2,1.37752e+06
kiewa_dpt_2p1,die_area_um2,6.90799e+06
kiewa_dpt_2p1,excepted_endpoints,570
kiewa_dpt_2p1,exceptions,12
kiewa_dpt_2p1,hold_slack_ns,0.129061
kiewa_dpt_2p1,max_delays_ns,8
kiewa_dpt_2p1,period_ns,8
kiewa_dpt_2p1,power_mw,227.841
kiewa_dpt_2p1,setup_slack_ns,0.317927
kiewa_dpt_2p1,synth_cells,17402
kiewa_dpt_2p1,timed_endpoints,17318
kiewa_dpt_2p1,wire_length_um,1.80565e+06
kiewa_dpt_2p2,bench_clear_latency_ns,300
kiewa_dpt_2p2,bench_latency_cycles,551
kiewa_dpt_2p2,bench_ramp_error_samples,0.295
kiewa_dpt_2p2,bench_ramp_strain_deviation,85
kiewa_dpt_2p2,bench_samples_per_cycle,3.765
kiewa_dpt_2p2,cell_area_um2,455081
kiewa_dpt_2p2,core_area_um2,1.37752e+06
kiewa_dpt_2p2,die_area_um2,6.90799e+06
kiewa_dpt_2p2,excepted_endpoints,586
kiewa_dpt_2p2,exceptions,12
kiewa_dpt_2p2,hold_slack_ns,0.077546
kiewa_dpt_2p2,max_delays_ns,8
kiewa_dpt_2p2,period_ns,8
kiewa_dpt_2p2,power_mw,227.862
kiewa_dpt_2p2,setup_slack_ns,0.318519
kiewa_dpt_2p2,synth_cells,17536
kiewa_dpt_2p2,timed_endpoints,17338
kiewa_dpt_2p2,wire_length_um,1.81366e+06
kiewa_dpt_3p0,bench_clear_latency_ns,420
kiewa_dpt_3p0,bench_latency_cycles,551
kiewa_dpt_3p0,bench_ramp_error_samples,0.295
kiewa_dpt_3p0,bench_ramp_strain_deviation,85
kiewa_dpt_3p0,bench_samples_per_cycle,3.765
kiewa_dpt_3p0,cell_area_um2,453455
kiewa_dpt_3p0,core_area_um2,1.24523e+06
kiewa_dpt_3p0,die_area_um2,6.00543e+06
kiewa_dpt_3p0,excepted_endpoints,562
kiewa_dpt_3p0,exceptions,12
kiewa_dpt_3p0,hold_slack_ns,0.115531
kiewa_dpt_3p0,max_delays_ns,8
kiewa_dpt_3p0,period_ns,8
kiewa_dpt_3p0,power_mw,208.637
kiewa_dpt_3p0,setup_slack_ns,0.325562
kiewa_dpt_3p0,synth_cells,17458
kiewa_dpt_3p0,timed_endpoints,17374
kiewa_dpt_3p0,wire_length_um,1.73579e+06
kiewa_dpt_4p0,bench_clear_latency_ns,320
kiewa_dpt_4p0,bench_latency_cycles,551
kiewa_dpt_4p0,bench_ramp_error_samples,0.295
kiewa_dpt_4p0,bench_ramp_strain_deviation,85
kiewa_dpt_4p0,bench_samples_per_cycle,3.765
kiewa_dpt_4p0,cell_area_um2,379391
kiewa_dpt_4p0,core_area_um2,1.36026e+06
kiewa_dpt_4p0,die_area_um2,6.54823e+06
kiewa_dpt_4p0,excepted_endpoints,562
kiewa_dpt_4p0,exceptions,12
kiewa_dpt_4p0,hold_slack_ns,0.116292
kiewa_dpt_4p0,max_delays_ns,8
kiewa_dpt_4p0,period_ns,8
kiewa_dpt_4p0,power_mw,213.778
kiewa_dpt_4p0,setup_slack_ns,0.336352
kiewa_dpt_4p0,synth_cells,15006
kiewa_dpt_4p0,timed_endpoints,14398
kiewa_dpt_4p0,wire_length_um,1.50045e+06
kiewa_dpt_eco,bench_latency_cycles,551
kiewa_dpt_eco,bench_ramp_error_samples,0.295
kiewa_dpt_eco,bench_ramp_strain_deviation,85
kiewa_dpt_eco,bench_samples_per_cycle,3.765
kiewa_dpt_eco,cell_area_um2,444675
kiewa_dpt_eco,core_area_um2,1.37752e+06
kiewa_dpt_eco,die_area_um2,6.90799e+06
kiewa_dpt_eco,excepted_endpoints,568
kiewa_dpt_eco,exceptions,12
kiewa_dpt_eco,hold_slack_ns,0.121438
kiewa_dpt_eco,max_delays_ns,8.7
kiewa_dpt_eco,period_ns,8.7
kiewa_dpt_eco,power_mw,232.986
kiewa_dpt_eco,setup_slack_ns,0.14155
kiewa_dpt_eco,synth_cells,17433
kiewa_dpt_eco,timed_endpoints,17317
kiewa_dpt_eco,wire_length_um,1.72785e+06
