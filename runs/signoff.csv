name,figure,value
rpe,bench_ack_latency_cycles,7
rpe,bench_sustained_beats_per_kcycle,1000
rpe,cell_area_um2,7554.09
rpe,core_area_um2,23808.6
rpe,die_area_um2,24494
rpe,excepted_endpoints,1044
rpe,exceptions,9
rpe,hold_slack_ns,0.013167
rpe,max_delays_ns,1
rpe,period_ns,1
rpe,power_mw,89.2431
rpe,setup_slack_ns,0.183476
rpe,synth_cells,33140
rpe,timed_endpoints,55492
rpe,wire_length_um,333323
rpe_900ps,bench_ack_latency_cycles,7
rpe_900ps,bench_sustained_beats_per_kcycle,1000
rpe_900ps,cell_area_um2,7554.09
rpe_900ps,core_area_um2,23808.6
rpe_900ps,die_area_um2,24494
rpe_900ps,excepted_endpoints,1044
rpe_900ps,exceptions,9
rpe_900ps,hold_slack_ns,0.013167
rpe_900ps,max_delays_ns,0.9
rpe_900ps,period_ns,0.9
rpe_900ps,power_mw,99.013
rpe_900ps,setup_slack_ns,0.086476
rpe_900ps,synth_cells,33140
rpe_900ps,timed_endpoints,55492
rpe_900ps,wire_length_um,333323
rpe_eco2,bench_ack_latency_cycles,7
rpe_eco2,bench_sustained_beats_per_kcycle,1000
rpe_eco2,cell_area_um2,7554.09
rpe_eco2,core_area_um2,23808.6
rpe_eco2,die_area_um2,24494
rpe_eco2,excepted_endpoints,1044
rpe_eco2,exceptions,9
rpe_eco2,hold_slack_ns,0.013165
rpe_eco2,max_delays_ns,1
rpe_eco2,period_ns,1
rpe_eco2,power_mw,89.2449
rpe_eco2,setup_slack_ns,0.177438
rpe_eco2,synth_cells,33146
rpe_eco2,timed_endpoints,55494
rpe_eco2,wire_length_um,333473
rpe_eco2_900ps,bench_ack_latency_cycles,7
rpe_eco2_900ps,bench_sustained_beats_per_kcycle,1000
rpe_eco2_900ps,cell_area_um2,7554.09
rpe_eco2_900ps,core_area_um2,23808.6
rpe_eco2_900ps,die_area_um2,24494
rpe_eco2_900ps,excepted_endpoints,1044
rpe_eco2_900ps,exceptions,9
rpe_eco2_900ps,hold_slack_ns,0.013165
rpe_eco2_900ps,max_delays_ns,0.9
rpe_eco2_900ps,period_ns,0.9
rpe_eco2_900ps,power_mw,99.015
rpe_eco2_900ps,setup_slack_ns,0.080438
rpe_eco2_900ps,synth_cells,33146
rpe_eco2_900ps,timed_endpoints,55494
rpe_eco2_900ps,wire_length_um,333473
