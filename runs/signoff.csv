name,figure,value
overflow_count,bench_transform_cycles,10295
overflow_count,cell_area_um2,642982
overflow_count,core_area_um2,1.75938e+06
overflow_count,die_area_um2,1.83349e+06
overflow_count,excepted_endpoints,248
overflow_count,exceptions,12
overflow_count,hold_slack_ns,0.102844
overflow_count,max_delays_ns,144.424
overflow_count,period_ns,8.51
overflow_count,power_mw,9.57451
overflow_count,setup_slack_ns,1.16577
overflow_count,synth_cells,27067
overflow_count,timed_endpoints,27866
overflow_count,wire_length_um,1.80143e+06
syenite_brx,bench_transform_cycles,10295
syenite_brx,cell_area_um2,642982
syenite_brx,core_area_um2,1.75938e+06
syenite_brx,die_area_um2,1.83349e+06
syenite_brx,excepted_endpoints,248
syenite_brx,exceptions,12
syenite_brx,hold_slack_ns,0.102844
syenite_brx,max_delays_ns,144.424
syenite_brx,period_ns,8.51
syenite_brx,power_mw,9.57449
syenite_brx,setup_slack_ns,1.16577
syenite_brx,synth_cells,27072
syenite_brx,timed_endpoints,27866
syenite_brx,wire_length_um,1.79978e+06
