name,figure,value
ctc-base,bench_one_port_refresh_cycles,2179
ctc-base,bench_refresh_cycles,1181
ctc-base,cell_area_um2,1.07044e+06
ctc-base,core_area_um2,3.51197e+06
ctc-base,die_area_um2,3.65457e+06
ctc-base,excepted_endpoints,17670
ctc-base,exceptions,20
ctc-base,hold_slack_ns,0.045041
ctc-base,max_delays_ns,8.695
ctc-base,period_ns,8.695
ctc-base,power_mw,69.6693
ctc-base,setup_slack_ns,0.070278
ctc-base,synth_cells,55527
ctc-base,timed_endpoints,49695
ctc-base,wire_length_um,4.70023e+06
