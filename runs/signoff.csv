name,figure,value
deint_lane,bench_frame_cycles,2025
deint_lane,bench_min_phase_ns,5
deint_lane,bench_release_cycles,24
deint_lane,bench_switch_ns,38.343
deint_lane,cell_area_um2,357112
deint_lane,core_area_um2,565641
deint_lane,die_area_um2,586949
deint_lane,excepted_endpoints,10748
deint_lane,exceptions,5
deint_lane,hold_slack_ns,0.051593
deint_lane,max_delays_ns,20
deint_lane,period_ns,10
deint_lane,power_mw,15.1041
deint_lane,setup_slack_ns,0.147285
deint_lane,synth_cells,17245
deint_lane,timed_endpoints,24067
deint_lane,wire_length_um,1.00307e+06
deint_top,bench_frame_cycles,2025
deint_top,bench_min_phase_ns,5
deint_top,bench_release_cycles,24
deint_top,bench_switch_ns,38.343
deint_top,cell_area_um2,1.33259e+06
deint_top,core_area_um2,1.24578e+07
deint_top,die_area_um2,1.25213e+07
deint_top,excepted_endpoints,33063
deint_top,exceptions,51
deint_top,hold_slack_ns,0.050673
deint_top,max_delays_ns,48.518
deint_top,period_ns,10
deint_top,power_mw,113.707
deint_top,setup_slack_ns,0.153999
deint_top,synth_cells,40725
deint_top,timed_endpoints,66038
deint_top,wire_length_um,1.29068e+07
