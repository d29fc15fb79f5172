name,figure,value
weevil,bench_cycles_per_frame,2045.65
weevil,bench_lanes,8
weevil,cell_area_um2,14467.9
weevil,core_area_um2,53642.7
weevil,die_area_um2,55688.6
weevil,excepted_endpoints,1282
weevil,exceptions,21
weevil,frame_cycles_at_16_lanes,1022.83
weevil,hold_slack_ns,0.005191
weevil,max_delays_ns,3.029
weevil,period_ns,0.952
weevil,power_mw,275.803
weevil,setup_slack_ns,0.013616
weevil,synth_cells,71049
weevil,timed_endpoints,101936
weevil,wire_length_um,1.13353e+06
weevil_b0,bench_cycles_per_frame,2045.65
weevil_b0,bench_lanes,8
weevil_b0,cell_area_um2,14468
weevil_b0,core_area_um2,50790.3
weevil_b0,die_area_um2,52773.7
weevil_b0,excepted_endpoints,1282
weevil_b0,exceptions,21
weevil_b0,frame_cycles_at_16_lanes,1022.83
weevil_b0,hold_slack_ns,0.005191
weevil_b0,max_delays_ns,3.029
weevil_b0,period_ns,0.952
weevil_b0,power_mw,275.803
weevil_b0,setup_slack_ns,0.013616
weevil_b0,synth_cells,71049
weevil_b0,timed_endpoints,101936
weevil_b0,wire_length_um,1.13217e+06
weevil_b1,bench_cycles_per_frame,2045.65
weevil_b1,bench_lanes,8
weevil_b1,cell_area_um2,14518.7
weevil_b1,core_area_um2,50790.3
weevil_b1,die_area_um2,52773.7
weevil_b1,excepted_endpoints,1282
weevil_b1,exceptions,21
weevil_b1,frame_cycles_at_16_lanes,1022.83
weevil_b1,hold_slack_ns,0.005192
weevil_b1,max_delays_ns,3.029
weevil_b1,period_ns,0.952
weevil_b1,power_mw,275.808
weevil_b1,setup_slack_ns,0.013562
weevil_b1,synth_cells,71061
weevil_b1,timed_endpoints,101937
weevil_b1,wire_length_um,1.13538e+06
weevil_b1_fast,bench_cycles_per_frame,2045.65
weevil_b1_fast,bench_lanes,8
weevil_b1_fast,cell_area_um2,14547.4
weevil_b1_fast,core_area_um2,50790.3
weevil_b1_fast,die_area_um2,52773.7
weevil_b1_fast,excepted_endpoints,1282
weevil_b1_fast,exceptions,21
weevil_b1_fast,frame_cycles_at_16_lanes,1022.83
weevil_b1_fast,hold_slack_ns,0.005256
weevil_b1_fast,max_delays_ns,2.865
weevil_b1_fast,period_ns,0.87
weevil_b1_fast,power_mw,301.706
weevil_b1_fast,setup_slack_ns,0.005247
weevil_b1_fast,synth_cells,71061
weevil_b1_fast,timed_endpoints,101937
weevil_b1_fast,wire_length_um,1.13637e+06
weevil_b2,bench_cycles_per_frame,2045.65
weevil_b2,bench_lanes,8
weevil_b2,cell_area_um2,14518.7
weevil_b2,core_area_um2,50790.3
weevil_b2,die_area_um2,52773.7
weevil_b2,excepted_endpoints,1282
weevil_b2,exceptions,21
weevil_b2,frame_cycles_at_16_lanes,1022.83
weevil_b2,hold_slack_ns,0.005196
weevil_b2,max_delays_ns,3.029
weevil_b2,period_ns,0.952
weevil_b2,power_mw,275.81
weevil_b2,setup_slack_ns,0.013562
weevil_b2,synth_cells,71016
weevil_b2,timed_endpoints,101937
weevil_b2,wire_length_um,1.13595e+06
weevil_b3,bench_cycles_per_frame,2045.65
weevil_b3,bench_lanes,8
weevil_b3,cell_area_um2,14525.3
weevil_b3,core_area_um2,50790.3
weevil_b3,die_area_um2,52773.7
weevil_b3,excepted_endpoints,1310
weevil_b3,exceptions,23
weevil_b3,frame_cycles_at_16_lanes,1022.83
weevil_b3,hold_slack_ns,0.005196
weevil_b3,max_delays_ns,3.029
weevil_b3,period_ns,0.952
weevil_b3,power_mw,275.814
weevil_b3,setup_slack_ns,0.013562
weevil_b3,synth_cells,70819
weevil_b3,timed_endpoints,101941
weevil_b3,wire_length_um,1.13903e+06
