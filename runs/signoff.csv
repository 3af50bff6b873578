name,figure,value
syenite_brx,bench_transform_cycles,10295
syenite_brx,cell_area_um2,610691
syenite_brx,core_area_um2,1.69208e+06
syenite_brx,die_area_um2,1.76467e+06
syenite_brx,excepted_endpoints,234
syenite_brx,exceptions,12
syenite_brx,hold_slack_ns,0.099001
syenite_brx,max_delays_ns,144.424
syenite_brx,period_ns,8.51
syenite_brx,power_mw,21.3037
syenite_brx,setup_slack_ns,0.850378
syenite_brx,synth_cells,25531
syenite_brx,timed_endpoints,25864
syenite_brx,wire_length_um,1.66295e+06
