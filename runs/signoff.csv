name,figure,value
ceq_engine,bench_beats_lost,0
ceq_engine,bench_lane_cycles_per_vector,16.024
ceq_engine,cell_area_um2,12659.1
ceq_engine,core_area_um2,39834.5
ceq_engine,die_area_um2,41584.8
ceq_engine,excepted_endpoints,758
ceq_engine,exceptions,18
ceq_engine,hold_slack_ns,0.011427
ceq_engine,max_delays_ns,14.889
ceq_engine,period_ns,0.889
ceq_engine,power_mw,54.0445
ceq_engine,setup_slack_ns,0.049477
ceq_engine,synth_cells,75764
ceq_engine,timed_endpoints,70758
ceq_engine,wire_length_um,574955
