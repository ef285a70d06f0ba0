name,figure,value
deint_lane,bench_frame_cycles,2025
deint_lane,bench_min_phase_ns,5
deint_lane,bench_release_cycles,24
deint_lane,bench_switch_ns,38.343
deint_lane,cell_area_um2,362399
deint_lane,core_area_um2,560359
deint_lane,die_area_um2,581595
deint_lane,excepted_endpoints,10740
deint_lane,exceptions,5
deint_lane,hold_slack_ns,0.026832
deint_lane,max_delays_ns,20
deint_lane,period_ns,10
deint_lane,power_mw,15.0905
deint_lane,setup_slack_ns,0.235684
deint_lane,synth_cells,16987
deint_lane,timed_endpoints,24063
deint_lane,wire_length_um,842413
