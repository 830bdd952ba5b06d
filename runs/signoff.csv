name,figure,value
rpe,bench_ack_latency_cycles,7
rpe,bench_sustained_beats_per_kcycle,1000
rpe,cell_area_um2,7992.16
rpe,core_area_um2,24902.9
rpe,die_area_um2,25604
rpe,excepted_endpoints,1044
rpe,exceptions,10
rpe,hold_slack_ns,0.017053
rpe,max_delays_ns,1
rpe,period_ns,1
rpe,power_mw,97.8457
rpe,setup_slack_ns,0.075043
rpe,synth_cells,38008
rpe,timed_endpoints,44802
rpe,wire_length_um,334949
rpe_eco1,bench_ack_latency_cycles,7
rpe_eco1,bench_sustained_beats_per_kcycle,1000
rpe_eco1,cell_area_um2,7992.29
rpe_eco1,core_area_um2,24902.9
rpe_eco1,die_area_um2,25604
rpe_eco1,excepted_endpoints,1044
rpe_eco1,exceptions,10
rpe_eco1,hold_slack_ns,0.017053
rpe_eco1,max_delays_ns,1
rpe_eco1,period_ns,1
rpe_eco1,power_mw,97.8457
rpe_eco1,setup_slack_ns,0.075043
rpe_eco1,synth_cells,37920
rpe_eco1,timed_endpoints,44802
rpe_eco1,wire_length_um,334952
