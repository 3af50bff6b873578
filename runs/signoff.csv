name,figure,value
syenite_brx,bench_transform_cycles,10295
syenite_brx,cell_area_um2,672487
syenite_brx,core_area_um2,1.75938e+06
syenite_brx,die_area_um2,1.83349e+06
syenite_brx,excepted_endpoints,206
syenite_brx,exceptions,10
syenite_brx,hold_slack_ns,0.08812
syenite_brx,max_delays_ns,121.02
syenite_brx,period_ns,8.51
syenite_brx,power_mw,9.65277
syenite_brx,setup_slack_ns,1.05662
syenite_brx,synth_cells,28211
syenite_brx,timed_endpoints,28816
syenite_brx,wire_length_um,1.88137e+06
syenite_brx16,bench_transform_cycles,10334
syenite_brx16,cell_area_um2,874601
syenite_brx16,core_area_um2,2.02856e+06
syenite_brx16,die_area_um2,2.10809e+06
syenite_brx16,excepted_endpoints,206
syenite_brx16,exceptions,10
syenite_brx16,hold_slack_ns,0.096245
syenite_brx16,max_delays_ns,121.02
syenite_brx16,period_ns,8.51
syenite_brx16,power_mw,17.1028
syenite_brx16,setup_slack_ns,0.817707
syenite_brx16,synth_cells,36936
syenite_brx16,timed_endpoints,36336
syenite_brx16,wire_length_um,2.60434e+06
