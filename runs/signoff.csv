name,figure,value
rpe,bench_ack_latency_cycles,7
rpe,bench_sustained_beats_per_kcycle,1000
rpe,cell_area_um2,7216.84
rpe,core_area_um2,23808.6
rpe,die_area_um2,24494
rpe,excepted_endpoints,1044
rpe,exceptions,9
rpe,hold_slack_ns,0.01712
rpe,max_delays_ns,1
rpe,period_ns,1
rpe,power_mw,87.9513
rpe,setup_slack_ns,0.171119
rpe,synth_cells,33241
rpe,timed_endpoints,55497
rpe,wire_length_um,329817
rpe_900ps,bench_ack_latency_cycles,7
rpe_900ps,bench_sustained_beats_per_kcycle,1000
rpe_900ps,cell_area_um2,7216.84
rpe_900ps,core_area_um2,23808.6
rpe_900ps,die_area_um2,24494
rpe_900ps,excepted_endpoints,1044
rpe_900ps,exceptions,9
rpe_900ps,hold_slack_ns,0.01712
rpe_900ps,max_delays_ns,0.9
rpe_900ps,period_ns,0.9
rpe_900ps,power_mw,97.5849
rpe_900ps,setup_slack_ns,0.07412
rpe_900ps,synth_cells,33241
rpe_900ps,timed_endpoints,55497
rpe_900ps,wire_length_um,329817
