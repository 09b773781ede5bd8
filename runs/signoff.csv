name,figure,value
dcmp,bench_beats_per_kcycle,912
dcmp,bench_first_beat_cycles,8
dcmp,cell_area_um2,9646.65
dcmp,core_area_um2,37498.4
dcmp,die_area_um2,39235.8
dcmp,excepted_endpoints,8
dcmp,exceptions,4
dcmp,hold_slack_ns,0.009187
dcmp,max_delays_ns,10.833
dcmp,period_ns,0.833
dcmp,power_mw,87.9497
dcmp,setup_slack_ns,0.018071
dcmp,synth_cells,48733
dcmp,timed_endpoints,50458
dcmp,wire_length_um,910952
dcmp_1300,bench_beats_per_kcycle,912
dcmp_1300,bench_first_beat_cycles,8
dcmp_1300,cell_area_um2,9719.47
dcmp_1300,core_area_um2,37498.4
dcmp_1300,die_area_um2,39235.8
dcmp_1300,excepted_endpoints,8
dcmp_1300,exceptions,4
dcmp_1300,hold_slack_ns,0.004551
dcmp_1300,max_delays_ns,10.769
dcmp_1300,period_ns,0.769
dcmp_1300,power_mw,92.2261
dcmp_1300,setup_slack_ns,0.017758
dcmp_1300,synth_cells,49341
dcmp_1300,timed_endpoints,50458
dcmp_1300,wire_length_um,937130
dcmp_b0,bench_beats_per_kcycle,912
dcmp_b0,bench_first_beat_cycles,8
dcmp_b0,cell_area_um2,9648.93
dcmp_b0,core_area_um2,37498.4
dcmp_b0,die_area_um2,39235.8
dcmp_b0,excepted_endpoints,8
dcmp_b0,exceptions,4
dcmp_b0,hold_slack_ns,0.004187
dcmp_b0,max_delays_ns,10.833
dcmp_b0,period_ns,0.833
dcmp_b0,power_mw,87.9541
dcmp_b0,setup_slack_ns,0.018072
dcmp_b0,synth_cells,48733
dcmp_b0,timed_endpoints,50458
dcmp_b0,wire_length_um,911020
dcmp_c0,bench_beats_per_kcycle,912
dcmp_c0,bench_first_beat_cycles,8
dcmp_c0,cell_area_um2,9699.23
dcmp_c0,core_area_um2,37498.4
dcmp_c0,die_area_um2,39235.8
dcmp_c0,excepted_endpoints,8
dcmp_c0,exceptions,4
dcmp_c0,hold_slack_ns,0.004187
dcmp_c0,max_delays_ns,10.833
dcmp_c0,period_ns,0.833
dcmp_c0,power_mw,87.9565
dcmp_c0,setup_slack_ns,0.018072
dcmp_c0,synth_cells,48733
dcmp_c0,timed_endpoints,50458
dcmp_c0,wire_length_um,911587
dcmp_c1,bench_beats_per_kcycle,912
dcmp_c1,bench_first_beat_cycles,8
dcmp_c1,cell_area_um2,9699.23
dcmp_c1,core_area_um2,37498.4
dcmp_c1,die_area_um2,39235.8
dcmp_c1,excepted_endpoints,8
dcmp_c1,exceptions,4
dcmp_c1,hold_slack_ns,0.004187
dcmp_c1,max_delays_ns,10.833
dcmp_c1,period_ns,0.833
dcmp_c1,power_mw,87.957
dcmp_c1,setup_slack_ns,0.018071
dcmp_c1,synth_cells,48497
dcmp_c1,timed_endpoints,50458
dcmp_c1,wire_length_um,911799
dcmp_d0,bench_beats_per_kcycle,912
dcmp_d0,bench_first_beat_cycles,8
dcmp_d0,cell_area_um2,9490.73
dcmp_d0,core_area_um2,37498.4
dcmp_d0,die_area_um2,39235.8
dcmp_d0,excepted_endpoints,8
dcmp_d0,exceptions,4
dcmp_d0,hold_slack_ns,0.00342
dcmp_d0,max_delays_ns,10.833
dcmp_d0,period_ns,0.833
dcmp_d0,power_mw,65.5556
dcmp_d0,setup_slack_ns,0.02525
dcmp_d0,synth_cells,45453
dcmp_d0,timed_endpoints,50498
dcmp_d0,wire_length_um,931998
