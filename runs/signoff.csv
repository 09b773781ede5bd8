name,figure,value
dcmp,bench_beats_per_kcycle,912
dcmp,bench_first_beat_cycles,8
dcmp,cell_area_um2,9647.97
dcmp,core_area_um2,37498.4
dcmp,die_area_um2,39235.8
dcmp,excepted_endpoints,8
dcmp,exceptions,4
dcmp,hold_slack_ns,0.00737
dcmp,max_delays_ns,10.833
dcmp,period_ns,0.833
dcmp,power_mw,87.9884
dcmp,setup_slack_ns,0.037177
dcmp,synth_cells,48727
dcmp,timed_endpoints,50422
dcmp,wire_length_um,931706
dcmp_1300,bench_beats_per_kcycle,912
dcmp_1300,bench_first_beat_cycles,8
dcmp_1300,cell_area_um2,9751.95
dcmp_1300,core_area_um2,37498.4
dcmp_1300,die_area_um2,39235.8
dcmp_1300,excepted_endpoints,8
dcmp_1300,exceptions,4
dcmp_1300,hold_slack_ns,0.004926
dcmp_1300,max_delays_ns,10.769
dcmp_1300,period_ns,0.769
dcmp_1300,power_mw,92.3236
dcmp_1300,setup_slack_ns,0.019459
dcmp_1300,synth_cells,48956
dcmp_1300,timed_endpoints,50422
dcmp_1300,wire_length_um,941169
dcmp_b0,bench_beats_per_kcycle,912
dcmp_b0,bench_first_beat_cycles,8
dcmp_b0,cell_area_um2,9683.74
dcmp_b0,core_area_um2,37498.4
dcmp_b0,die_area_um2,39235.8
dcmp_b0,excepted_endpoints,8
dcmp_b0,exceptions,4
dcmp_b0,hold_slack_ns,0.001345
dcmp_b0,max_delays_ns,10.833
dcmp_b0,period_ns,0.833
dcmp_b0,power_mw,88.0186
dcmp_b0,setup_slack_ns,0.037212
dcmp_b0,synth_cells,48727
dcmp_b0,timed_endpoints,50422
dcmp_b0,wire_length_um,932065
dcmp_c0,bench_beats_per_kcycle,912
dcmp_c0,bench_first_beat_cycles,8
dcmp_c0,cell_area_um2,9734.05
dcmp_c0,core_area_um2,37498.4
dcmp_c0,die_area_um2,39235.8
dcmp_c0,excepted_endpoints,8
dcmp_c0,exceptions,4
dcmp_c0,hold_slack_ns,0.001345
dcmp_c0,max_delays_ns,10.833
dcmp_c0,period_ns,0.833
dcmp_c0,power_mw,88.0209
dcmp_c0,setup_slack_ns,0.037211
dcmp_c0,synth_cells,48727
dcmp_c0,timed_endpoints,50422
dcmp_c0,wire_length_um,932639
dcmp_c1,bench_beats_per_kcycle,912
dcmp_c1,bench_first_beat_cycles,8
dcmp_c1,cell_area_um2,9734.05
dcmp_c1,core_area_um2,37498.4
dcmp_c1,die_area_um2,39235.8
dcmp_c1,excepted_endpoints,8
dcmp_c1,exceptions,4
dcmp_c1,hold_slack_ns,0.001345
dcmp_c1,max_delays_ns,10.833
dcmp_c1,period_ns,0.833
dcmp_c1,power_mw,88.0215
dcmp_c1,setup_slack_ns,0.037195
dcmp_c1,synth_cells,48666
dcmp_c1,timed_endpoints,50422
dcmp_c1,wire_length_um,932794
dcmp_d0,bench_beats_per_kcycle,912
dcmp_d0,bench_first_beat_cycles,8
dcmp_d0,cell_area_um2,9419.8
dcmp_d0,core_area_um2,37498.4
dcmp_d0,die_area_um2,39235.8
dcmp_d0,excepted_endpoints,8
dcmp_d0,exceptions,4
dcmp_d0,hold_slack_ns,0.004285
dcmp_d0,max_delays_ns,10.833
dcmp_d0,period_ns,0.833
dcmp_d0,power_mw,65.4297
dcmp_d0,setup_slack_ns,0.019422
dcmp_d0,synth_cells,44802
dcmp_d0,timed_endpoints,50462
dcmp_d0,wire_length_um,918126
