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
ctc-eco1,bench_one_port_refresh_cycles,2179
ctc-eco1,bench_refresh_cycles,1181
ctc-eco1,cell_area_um2,1.07501e+06
ctc-eco1,core_area_um2,3.51197e+06
ctc-eco1,die_area_um2,3.65457e+06
ctc-eco1,excepted_endpoints,17708
ctc-eco1,exceptions,20
ctc-eco1,hold_slack_ns,0.033047
ctc-eco1,max_delays_ns,8.695
ctc-eco1,period_ns,8.695
ctc-eco1,power_mw,69.8271
ctc-eco1,setup_slack_ns,0.07943
ctc-eco1,synth_cells,55808
ctc-eco1,timed_endpoints,49867
ctc-eco1,wire_length_um,4.76547e+06
ctc-eco2,bench_one_port_refresh_cycles,2179
ctc-eco2,bench_refresh_cycles,1181
ctc-eco2,cell_area_um2,1.077e+06
ctc-eco2,core_area_um2,3.51197e+06
ctc-eco2,die_area_um2,3.65457e+06
ctc-eco2,excepted_endpoints,17730
ctc-eco2,exceptions,20
ctc-eco2,hold_slack_ns,0.036118
ctc-eco2,max_delays_ns,8.695
ctc-eco2,period_ns,8.695
ctc-eco2,power_mw,69.9059
ctc-eco2,setup_slack_ns,0.064787
ctc-eco2,synth_cells,56337
ctc-eco2,timed_endpoints,49933
ctc-eco2,wire_length_um,4.78212e+06
