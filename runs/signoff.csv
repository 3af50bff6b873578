name,figure,value
syenite_brx,bench_transform_cycles,10295
syenite_brx,cell_area_um2,653052
syenite_brx,core_area_um2,1.75938e+06
syenite_brx,die_area_um2,1.83349e+06
syenite_brx,excepted_endpoints,248
syenite_brx,exceptions,12
syenite_brx,hold_slack_ns,0.097285
syenite_brx,max_delays_ns,144.424
syenite_brx,period_ns,8.51
syenite_brx,power_mw,9.47322
syenite_brx,setup_slack_ns,0.998527
syenite_brx,synth_cells,26934
syenite_brx,timed_endpoints,28416
syenite_brx,wire_length_um,1.83599e+06
syenite_brx16,bench_transform_cycles,10334
syenite_brx16,cell_area_um2,857725
syenite_brx16,core_area_um2,2.02856e+06
syenite_brx16,die_area_um2,2.10809e+06
syenite_brx16,excepted_endpoints,248
syenite_brx16,exceptions,12
syenite_brx16,hold_slack_ns,0.085543
syenite_brx16,max_delays_ns,144.424
syenite_brx16,period_ns,8.51
syenite_brx16,power_mw,17.0592
syenite_brx16,setup_slack_ns,0.809924
syenite_brx16,synth_cells,35684
syenite_brx16,timed_endpoints,35930
syenite_brx16,wire_length_um,2.65525e+06
