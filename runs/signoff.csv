name,figure,value
ceq_engine,bench_beats_lost,0
ceq_engine,bench_lane_cycles_per_vector,16.024
ceq_engine,bench_stop_wait_cycles_per_pass,32
ceq_engine,cell_area_um2,12900.2
ceq_engine,core_area_um2,39834.5
ceq_engine,die_area_um2,41584.8
ceq_engine,excepted_endpoints,754
ceq_engine,exceptions,18
ceq_engine,hold_slack_ns,0.010782
ceq_engine,max_delays_ns,14.889
ceq_engine,period_ns,0.889
ceq_engine,power_mw,55.4679
ceq_engine,setup_slack_ns,0.133921
ceq_engine,synth_cells,75283
ceq_engine,timed_endpoints,70868
ceq_engine,wire_length_um,588106
ceq_engine_1250,bench_beats_lost,0
ceq_engine_1250,bench_lane_cycles_per_vector,16.024
ceq_engine_1250,bench_stop_wait_cycles_per_pass,32
ceq_engine_1250,cell_area_um2,12900.2
ceq_engine_1250,core_area_um2,39834.5
ceq_engine_1250,die_area_um2,41584.8
ceq_engine_1250,excepted_endpoints,754
ceq_engine_1250,exceptions,18
ceq_engine_1250,hold_slack_ns,0.010782
ceq_engine_1250,max_delays_ns,14.8
ceq_engine_1250,period_ns,0.8
ceq_engine_1250,power_mw,59.2968
ceq_engine_1250,setup_slack_ns,0.044922
ceq_engine_1250,synth_cells,75283
ceq_engine_1250,timed_endpoints,70868
ceq_engine_1250,wire_length_um,588106
