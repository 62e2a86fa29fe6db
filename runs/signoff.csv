name,figure,value
sylph_rpe,bench_latency_cycles,4439
sylph_rpe,bench_profile_cycles,2250
sylph_rpe,cell_area_um2,845152
sylph_rpe,core_area_um2,6.93297e+06
sylph_rpe,die_area_um2,7.05248e+06
sylph_rpe,excepted_endpoints,33866
sylph_rpe,exceptions,17
sylph_rpe,hold_slack_ns,0.039626
sylph_rpe,max_delays_ns,51.111
sylph_rpe,period_ns,11.111
sylph_rpe,power_mw,159.273
sylph_rpe,setup_slack_ns,0.441839
sylph_rpe,synth_cells,68527
sylph_rpe,timed_endpoints,79037
sylph_rpe,wire_length_um,4.39049e+06
sylph_rpe_100,bench_latency_cycles,4439
sylph_rpe_100,bench_profile_cycles,2250
sylph_rpe_100,cell_area_um2,893745
sylph_rpe_100,core_area_um2,6.93297e+06
sylph_rpe_100,die_area_um2,7.05248e+06
sylph_rpe_100,excepted_endpoints,33874
sylph_rpe_100,exceptions,17
sylph_rpe_100,hold_slack_ns,0.055488
sylph_rpe_100,max_delays_ns,50
sylph_rpe_100,period_ns,10
sylph_rpe_100,power_mw,122.535
sylph_rpe_100,profile_rate_hz,44444.4
sylph_rpe_100,setup_slack_ns,0.266768
sylph_rpe_100,synth_cells,65507
sylph_rpe_100,timed_endpoints,78384
sylph_rpe_100,wire_length_um,4.23822e+06
sylph_rpe_100_meco,bench_latency_cycles,4439
sylph_rpe_100_meco,bench_profile_cycles,2250
sylph_rpe_100_meco,cell_area_um2,896547
sylph_rpe_100_meco,core_area_um2,6.93297e+06
sylph_rpe_100_meco,die_area_um2,7.05248e+06
sylph_rpe_100_meco,excepted_endpoints,33880
sylph_rpe_100_meco,exceptions,17
sylph_rpe_100_meco,hold_slack_ns,0.063911
sylph_rpe_100_meco,max_delays_ns,50
sylph_rpe_100_meco,period_ns,10
sylph_rpe_100_meco,power_mw,120.292
sylph_rpe_100_meco,profile_rate_hz,44444.4
sylph_rpe_100_meco,setup_slack_ns,0.071484
sylph_rpe_100_meco,synth_cells,65802
sylph_rpe_100_meco,timed_endpoints,78387
sylph_rpe_100_meco,wire_length_um,4.33883e+06
sylph_rpe_compact,bench_latency_cycles,4439
sylph_rpe_compact,bench_profile_cycles,2250
sylph_rpe_compact,cell_area_um2,894593
sylph_rpe_compact,core_area_um2,5.00164e+06
sylph_rpe_compact,die_area_um2,5.1072e+06
sylph_rpe_compact,excepted_endpoints,33662
sylph_rpe_compact,exceptions,17
sylph_rpe_compact,hold_slack_ns,0.057868
sylph_rpe_compact,max_delays_ns,51.111
sylph_rpe_compact,period_ns,11.111
sylph_rpe_compact,power_mw,161.392
sylph_rpe_compact,setup_slack_ns,0.630978
sylph_rpe_compact,synth_cells,68527
sylph_rpe_compact,timed_endpoints,78935
sylph_rpe_compact,wire_length_um,4.38673e+06
sylph_rpe_eco,bench_latency_cycles,4439
sylph_rpe_eco,bench_profile_cycles,2250
sylph_rpe_eco,cell_area_um2,845900
sylph_rpe_eco,core_area_um2,6.93297e+06
sylph_rpe_eco,die_area_um2,7.05248e+06
sylph_rpe_eco,excepted_endpoints,33866
sylph_rpe_eco,exceptions,17
sylph_rpe_eco,hold_slack_ns,0.02337
sylph_rpe_eco,max_delays_ns,51.111
sylph_rpe_eco,period_ns,11.111
sylph_rpe_eco,power_mw,159.281
sylph_rpe_eco,setup_slack_ns,0.441839
sylph_rpe_eco,synth_cells,68527
sylph_rpe_eco,timed_endpoints,79037
sylph_rpe_eco,wire_length_um,4.39109e+06
