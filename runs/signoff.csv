name,figure,value
rsu_chip,bench_cycles_per_sample,3
rsu_chip,bench_idle_end_ns,3.99602e+06
rsu_chip,bench_idle_start_ns,3.95602e+06
rsu_chip,bench_load_end_ns,3.92061e+06
rsu_chip,bench_load_start_ns,131527
rsu_chip,cell_area_um2,729264
rsu_chip,core_area_um2,4.61493e+06
rsu_chip,die_area_um2,8.1796e+06
rsu_chip,excepted_endpoints,748
rsu_chip,exceptions,14
rsu_chip,hold_slack_ns,0.050077
rsu_chip,max_delays_ns,8.4
rsu_chip,period_ns,8.474
rsu_chip,power_mw,52.1215
rsu_chip,setup_slack_ns,0.439415
rsu_chip,synth_cells,40508
rsu_chip,timed_endpoints,33408
rsu_chip,wire_length_um,2.63408e+06
rsu_fe,bench_adc_cycles_per_output,8
rsu_fe,cell_area_um2,196530
rsu_fe,core_area_um2,538822
rsu_fe,die_area_um2,554800
rsu_fe,excepted_endpoints,2
rsu_fe,exceptions,6
rsu_fe,hold_slack_ns,0.041851
rsu_fe,max_delays_ns,8.4
rsu_fe,period_ns,30.517
rsu_fe,power_mw,4.78308
rsu_fe,setup_slack_ns,0.529799
rsu_fe,synth_cells,11246
rsu_fe,timed_endpoints,8366
rsu_fe,wire_length_um,398441
