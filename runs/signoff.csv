name,figure,value
vidin_bpm,bench_latency_cycles,75.1
vidin_bpm,bench_overlap_end_ns,531538
vidin_bpm,bench_overlap_start_ns,22151.8
vidin_bpm,bench_record_cycles,110
vidin_bpm,cell_area_um2,1.09981e+06
vidin_bpm,core_area_um2,4.03395e+06
vidin_bpm,die_area_um2,7.6729e+06
vidin_bpm,excepted_endpoints,18858
vidin_bpm,exceptions,24
vidin_bpm,hold_slack_ns,0.10565
vidin_bpm,max_delays_ns,8.5
vidin_bpm,multicycles,3
vidin_bpm,period_ns,8.5106
vidin_bpm,power_mw,73.2678
vidin_bpm,setup_slack_ns,0.249021
vidin_bpm,synth_cells,55476
vidin_bpm,timed_endpoints,43446
vidin_bpm,wire_length_um,4.02415e+06
vidin_bpm_125,bench_latency_cycles,76.6
vidin_bpm_125,bench_overlap_end_ns,531538
vidin_bpm_125,bench_overlap_start_ns,22128.3
vidin_bpm_125,bench_record_cycles,117.02
vidin_bpm_125,cell_area_um2,1.10556e+06
vidin_bpm_125,core_area_um2,4.03395e+06
vidin_bpm_125,die_area_um2,7.6729e+06
vidin_bpm_125,excepted_endpoints,18858
vidin_bpm_125,exceptions,24
vidin_bpm_125,hold_slack_ns,0.086704
vidin_bpm_125,max_delays_ns,8
vidin_bpm_125,multicycles,3
vidin_bpm_125,period_ns,8
vidin_bpm_125,power_mw,77.7856
vidin_bpm_125,setup_slack_ns,0.164326
vidin_bpm_125,synth_cells,55619
vidin_bpm_125,timed_endpoints,43446
vidin_bpm_125,wire_length_um,4.03103e+06
vidin_bpm_c,bench_latency_cycles,75.1
vidin_bpm_c,bench_overlap_end_ns,531538
vidin_bpm_c,bench_overlap_start_ns,22151.8
vidin_bpm_c,bench_record_cycles,110
vidin_bpm_c,cell_area_um2,1.04574e+06
vidin_bpm_c,core_area_um2,3.09299e+06
vidin_bpm_c,die_area_um2,6.3504e+06
vidin_bpm_c,excepted_endpoints,18878
vidin_bpm_c,exceptions,24
vidin_bpm_c,hold_slack_ns,0.084404
vidin_bpm_c,max_delays_ns,8.5
vidin_bpm_c,multicycles,3
vidin_bpm_c,period_ns,8.5106
vidin_bpm_c,power_mw,49.7259
vidin_bpm_c,setup_slack_ns,0.184369
vidin_bpm_c,synth_cells,47552
vidin_bpm_c,timed_endpoints,43819
vidin_bpm_c,wire_length_um,4.12509e+06
vidin_bpm_eco1,bench_latency_cycles,75.1
vidin_bpm_eco1,bench_overlap_end_ns,531538
vidin_bpm_eco1,bench_overlap_start_ns,22151.8
vidin_bpm_eco1,bench_record_cycles,110
vidin_bpm_eco1,cell_area_um2,1.09976e+06
vidin_bpm_eco1,core_area_um2,4.03395e+06
vidin_bpm_eco1,die_area_um2,7.6729e+06
vidin_bpm_eco1,excepted_endpoints,18850
vidin_bpm_eco1,exceptions,24
vidin_bpm_eco1,hold_slack_ns,0.077406
vidin_bpm_eco1,max_delays_ns,8.5
vidin_bpm_eco1,multicycles,3
vidin_bpm_eco1,period_ns,8.5106
vidin_bpm_eco1,power_mw,73.0527
vidin_bpm_eco1,setup_slack_ns,0.251134
vidin_bpm_eco1,synth_cells,55377
vidin_bpm_eco1,timed_endpoints,43428
vidin_bpm_eco1,wire_length_um,4.12501e+06
vidin_bpm_lp,bench_latency_cycles,75.1
vidin_bpm_lp,bench_overlap_end_ns,531538
vidin_bpm_lp,bench_overlap_start_ns,22151.8
vidin_bpm_lp,bench_record_cycles,110
vidin_bpm_lp,cell_area_um2,1.05166e+06
vidin_bpm_lp,core_area_um2,4.03395e+06
vidin_bpm_lp,die_area_um2,7.6729e+06
vidin_bpm_lp,excepted_endpoints,18878
vidin_bpm_lp,exceptions,24
vidin_bpm_lp,hold_slack_ns,0.095561
vidin_bpm_lp,max_delays_ns,8.5
vidin_bpm_lp,multicycles,3
vidin_bpm_lp,period_ns,8.5106
vidin_bpm_lp,power_mw,50.3331
vidin_bpm_lp,setup_slack_ns,0.109179
vidin_bpm_lp,synth_cells,47552
vidin_bpm_lp,timed_endpoints,43819
vidin_bpm_lp,wire_length_um,3.9113e+06
