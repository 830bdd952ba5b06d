name,figure,value
rpe,bench_ack_latency_cycles,7
rpe,bench_sustained_beats_per_kcycle,1000
rpe,cell_area_um2,7481.96
rpe,core_area_um2,23808.6
rpe,die_area_um2,24494
rpe,excepted_endpoints,1044
rpe,exceptions,10
rpe,hold_slack_ns,0.014958
rpe,max_delays_ns,1
rpe,period_ns,1
rpe,power_mw,88.8869
rpe,setup_slack_ns,0.080735
rpe,synth_cells,33110
rpe,timed_endpoints,45022
rpe,wire_length_um,336035
