name,figure,value
ceq_engine,bench_beats_lost,0
ceq_engine,bench_lane_cycles_per_vector,16.024
ceq_engine,cell_area_um2,12491.1
ceq_engine,core_area_um2,39834.5
ceq_engine,die_area_um2,41584.8
ceq_engine,excepted_endpoints,706
ceq_engine,exceptions,18
ceq_engine,hold_slack_ns,0.008245
ceq_engine,max_delays_ns,14.889
ceq_engine,period_ns,0.889
ceq_engine,power_mw,54.4162
ceq_engine,setup_slack_ns,0.039723
ceq_engine,synth_cells,75018
ceq_engine,timed_endpoints,70266
ceq_engine,wire_length_um,622992
