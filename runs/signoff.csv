name,figure,value
harwich_sfn,bench_eq_latency_cycles,10
harwich_sfn,bench_frame_cycles,75000
harwich_sfn,cell_area_um2,1.08966e+06
harwich_sfn,core_area_um2,3.54356e+06
harwich_sfn,die_area_um2,3.6266e+06
harwich_sfn,excepted_endpoints,2284
harwich_sfn,exceptions,8
harwich_sfn,hold_slack_ns,0.065959
harwich_sfn,max_delays_ns,68.333
harwich_sfn,period_ns,8.333
harwich_sfn,power_mw,57.9196
harwich_sfn,setup_slack_ns,0.164399
harwich_sfn,synth_cells,56946
harwich_sfn,timed_endpoints,30823
harwich_sfn,wire_length_um,4.8417e+06
harwich_sfn_a1,bench_eq_latency_cycles,10
harwich_sfn_a1,bench_frame_cycles,75000
harwich_sfn_a1,cell_area_um2,1.08966e+06
harwich_sfn_a1,core_area_um2,3.54356e+06
harwich_sfn_a1,die_area_um2,3.6266e+06
harwich_sfn_a1,excepted_endpoints,2290
harwich_sfn_a1,exceptions,8
harwich_sfn_a1,hold_slack_ns,0.065955
harwich_sfn_a1,max_delays_ns,68.333
harwich_sfn_a1,period_ns,8.333
harwich_sfn_a1,power_mw,57.9183
harwich_sfn_a1,setup_slack_ns,0.164399
harwich_sfn_a1,synth_cells,56296
harwich_sfn_a1,timed_endpoints,30841
harwich_sfn_a1,wire_length_um,4.84614e+06
harwich_sfn_c2,bench_eq_latency_cycles,10
harwich_sfn_c2,bench_frame_cycles,75000
harwich_sfn_c2,cell_area_um2,1.08966e+06
harwich_sfn_c2,core_area_um2,3.54356e+06
harwich_sfn_c2,die_area_um2,3.6266e+06
harwich_sfn_c2,excepted_endpoints,2290
harwich_sfn_c2,exceptions,8
harwich_sfn_c2,hold_slack_ns,0.065955
harwich_sfn_c2,max_delays_ns,68.333
harwich_sfn_c2,period_ns,8.333
harwich_sfn_c2,power_mw,57.9204
harwich_sfn_c2,setup_slack_ns,0.164399
harwich_sfn_c2,synth_cells,56299
harwich_sfn_c2,timed_endpoints,30841
harwich_sfn_c2,wire_length_um,4.84589e+06
