name,figure,value
syenite_brx,bench_transform_cycles,10295
syenite_brx,cell_area_um2,652850
syenite_brx,core_area_um2,1.75938e+06
syenite_brx,die_area_um2,1.83349e+06
syenite_brx,excepted_endpoints,248
syenite_brx,exceptions,12
syenite_brx,hold_slack_ns,0.094917
syenite_brx,max_delays_ns,144.424
syenite_brx,period_ns,8.51
syenite_brx,power_mw,9.79461
syenite_brx,setup_slack_ns,1.08311
syenite_brx,synth_cells,27059
syenite_brx,timed_endpoints,28140
syenite_brx,wire_length_um,1.82455e+06
syenite_brx16,bench_transform_cycles,10334
syenite_brx16,cell_area_um2,853991
syenite_brx16,core_area_um2,2.02856e+06
syenite_brx16,die_area_um2,2.10809e+06
syenite_brx16,excepted_endpoints,278
syenite_brx16,exceptions,12
syenite_brx16,hold_slack_ns,0.098666
syenite_brx16,max_delays_ns,144.424
syenite_brx16,period_ns,8.51
syenite_brx16,power_mw,19.2556
syenite_brx16,setup_slack_ns,0.944759
syenite_brx16,synth_cells,35317
syenite_brx16,timed_endpoints,35378
syenite_brx16,wire_length_um,2.51516e+06
