name,figure,value
sylph_rpe,bench_latency_cycles,4439
sylph_rpe,bench_profile_cycles,2250
sylph_rpe,cell_area_um2,828747
sylph_rpe,core_area_um2,6.11438e+06
sylph_rpe,die_area_um2,6.222e+06
sylph_rpe,excepted_endpoints,3324
sylph_rpe,exceptions,18
sylph_rpe,hold_slack_ns,0.030566
sylph_rpe,max_delays_ns,51.111
sylph_rpe,period_ns,11.111
sylph_rpe,power_mw,155.387
sylph_rpe,setup_slack_ns,0.846568
sylph_rpe,synth_cells,67035
sylph_rpe,timed_endpoints,61032
sylph_rpe,wire_length_um,3.77401e+06
