name,figure,value
deint_lane,bench_frame_cycles,2025
deint_lane,bench_min_phase_ns,5
deint_lane,bench_release_cycles,21
deint_lane,bench_switch_ns,33.609
deint_lane,cell_area_um2,349784
deint_lane,core_area_um2,513003
deint_lane,die_area_um2,533325
deint_lane,excepted_endpoints,10756
deint_lane,exceptions,5
deint_lane,hold_slack_ns,0.023713
deint_lane,max_delays_ns,20
deint_lane,period_ns,10
deint_lane,power_mw,14.8702
deint_lane,setup_slack_ns,0.042587
deint_lane,synth_cells,16926
deint_lane,timed_endpoints,24071
deint_lane,wire_length_um,1.05622e+06
